#!/usr/bin/env python3
# Floorplan and scan targets of a placed design

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

# Cells and macros over the core. The core is sized from the synthesized area at
# 48%, and the twelve macros fill about 33 points of it, so 2 points either way
# allow about 13% growth or shrinkage of standard-cell area from taps, buffering
# and sizing, while a core sized from a wrong area still fails.
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 2.0

# The compact derivative's core is 60% of A0's routed cells and macros, and its macros fill about
# 34 points of it. 2 points either way are about 1,100 um2, near 8% of the standard-cell area, room
# for what repair adds or recovers, while the same design in A0's core, at 49%, still fails.
COMPACT_UTILIZATION_PCT = 60.0
COMPACT_UTILIZATION_TOLERANCE_PCT = 2.0

# The specification's die limit of the compact derivative
COMPACT_DIE_LIMIT_UM2 = 57300.0

# The flow gives the derivative's core as CORE_SIZE and keeps this margin of whole rows around it
PIN_MARGIN_UM = 2.16
ROW_HEIGHT_UM = 0.27

# Die height over width. Rows and tracks round each side by well under 1 um, so
# 0.05 is room for that, not for a different outline.
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05

# Depth of the cell-free band in front of each macro pin face.
PIN_BAND_UM = 2.0

# A pin counts as on an edge within this distance of the die boundary.
EDGE_UM = 1.0

MACRO = "fakeram7_64x256"
MACRO_COUNT = 12
MACRO_ORIENT = {"stack": "N", "ray": "FN", "state": "N"}
ORIENT_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

CLOCK_CHAIN_LENGTH = 800
CHAIN_TOLERANCE = 0.15
RESET_SYNC_FLOPS = 8

# Synchronizer wrappers are instances named u_*sync; reset synchronizers are not
# crossings of data and stay off the chains.
SYNC_NAME = re.compile(r"(^|\.)u_(?!\w*reset)\w*sync\.")

SIGNAL_LAYERS = ("M2", "M7")

SECTIONS = ("utilization", "outline", "keepouts", "pins", "macros", "scan", "layers", "tracker")

PLANS = ("a0", "compact")

# Tracker cells, how far west of the stack macros they may sit, and how many to list
TRACKER_PREFIX = "u_fetch_tracker."
TRACKER_WEST_SLACK_UM = 1.0
TRACKER_LISTED = 5

WEST_ORDER = ["trv_b0_", "trv_b1_", "trv_fetch_", "trv_b2_", "trv_b3_"]


def expected_side(port):
    if port.startswith("trv_"):
        return "W"
    if port.startswith("mem_"):
        return "E"
    if port.startswith(("cmd_", "apb_", "scan_")) or port in ("clk", "rst_n"):
        return "N"
    return None


def placed_box(comp, macro):
    width, height = macro.width, macro.height
    if comp.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (comp.x, comp.y, comp.x + width, comp.y + height)


def transform(comp, macro, px, py):
    w, h = macro.width, macro.height
    x, y = comp.x, comp.y
    table = {
        "N": (x + px, y + py),
        "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py),
        "FS": (x + px, y + h - py),
        "W": (x + h - py, y + px),
        "E": (x + py, y + w - px),
        "FW": (x + py, y + px),
        "FE": (x + h - py, y + w - px),
    }
    return table[comp.orient]


def pin_face(comp, macro):
    box = placed_box(comp, macro)
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for pin in macro.pins.values():
        if pin.use != "SIGNAL":
            continue
        for _, x1, y1, x2, y2 in pin.rects:
            cx, cy = transform(comp, macro, (x1 + x2) / 2, (y1 + y2) / 2)
            distance = {"W": cx - box[0], "E": box[2] - cx, "S": cy - box[1], "N": box[3] - cy}
            counts[min(distance, key=distance.get)] += 1
    return max(counts, key=counts.get), counts


def band_of(box, face, depth):
    x1, y1, x2, y2 = box
    return {
        "W": (x1 - depth, y1, x1, y2),
        "E": (x2, y1, x2 + depth, y2),
        "S": (x1, y1 - depth, x2, y1),
        "N": (x1, y2, x2, y2 + depth),
    }[face]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rects, window):
    return [(max(r[0], window[0]), max(r[1], window[1]), min(r[2], window[2]), min(r[3], window[3]))
            for r in rects if overlap(r, window)]


def union_area(rects):
    if not rects:
        return 0.0
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Sections

def utilization_target(plan):
    if plan == "compact":
        return COMPACT_UTILIZATION_PCT, COMPACT_UTILIZATION_TOLERANCE_PCT
    return UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT


def check_utilization(design, lef, plan, failures):
    target, tolerance = utilization_target(plan)
    if not design.rows:
        raise CheckError("the DEF has no rows, so it has no core")
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    unplaced = []
    for comp in design.components.values():
        macro = lef.macro(comp.master)
        if comp.status not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(comp.name)
        if layout.is_filler(macro):
            continue
        area = macro.width * macro.height
        if layout.is_block(macro):
            macros += area
        else:
            cells += area
    percent = 100.0 * (cells + macros) / core_area
    say(f"[utilization] core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    say(f"[utilization] standard cells {cells:.0f} um2, macros {macros:.0f} um2, "
        f"utilization {percent:.2f}% (target {target:.0f} +/- {tolerance:.0f})")
    if unplaced:
        failures.append(f"utilization: {len(unplaced)} instances are not placed, for example {unplaced[0]}")
    if abs(percent - target) > tolerance:
        failures.append(f"utilization: {percent:.2f}% is outside {target:.0f} +/- {tolerance:.0f}%")
    if plan == "compact":
        check_die_area(design, failures)


def check_die_area(design, failures):
    x1, y1, x2, y2 = design.die
    area = (x2 - x1) * (y2 - y1)
    say(f"[utilization] die {x2 - x1:.3f} x {y2 - y1:.3f} um, {area:.0f} um2 "
        f"(the specification's limit {COMPACT_DIE_LIMIT_UM2:.0f})")
    if area > COMPACT_DIE_LIMIT_UM2:
        failures.append(f"utilization: the die is {area:.0f} um2, over the specification's {COMPACT_DIE_LIMIT_UM2:.0f} um2")


def check_utilization_setting(flow_paths, plan, failures):
    if plan == "compact":
        check_core_size_setting(flow_paths, failures)
        return
    found = []
    for path in flow_files(flow_paths):
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0]
                match = re.search(r"\bset\s+utilization\s+([\d.]+)", text)
                if match:
                    found.append((f"{path}:{number}", 100.0 * float(match.group(1))))
                match = re.search(r"\bCORE_UTILIZATION\s*[:?]?=\s*([\d.]+)", text)
                if match:
                    found.append((f"{path}:{number}", float(match.group(1))))
    if not found:
        say("[utilization] no utilization setting in the flow files; the measured figure stands alone")
    for where, value in found:
        say(f"[utilization] {where}: the flow sizes the core at {value:g}%")
        if abs(value - UTILIZATION_PCT) > 1e-6:
            failures.append(f"utilization: {where} sizes the core at {value:g}%, not {UTILIZATION_PCT:.0f}%")


def check_core_size_setting(flow_paths, failures):
    # Find the derivative's outline setting
    # Its core is a fixed size, so A0's utilization setting in the same files sizes nothing here.
    files = flow_files(flow_paths)
    found = []
    for path in files:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0]
                match = re.match(r"\s*(?:export\s+|override\s+)*CORE_SIZE\s*(?::{1,3}=|\?=|=)(.*)$", text)
                if match:
                    found.append((f"{path}:{number}", match.group(1).strip()))
    if not found:
        failures.append(f"utilization: no CORE_SIZE line in {', '.join(flow_paths)}, so the derivative's outline "
                        "setting can't be checked")
        return

    # Judge the die that each setting gives
    for where, value in found:
        match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*,\s*(\d+(?:\.\d+)?)", value)
        if not match:
            failures.append(f"utilization: can't read {where}: CORE_SIZE is '{value}', not W,H in um")
            continue
        width = float(match.group(1))
        height = float(match.group(2))
        die_width = width + 2 * PIN_MARGIN_UM
        die_height = height + 2 * PIN_MARGIN_UM
        die_area = die_width * die_height
        rows = height / ROW_HEIGHT_UM
        say(f"[utilization] {where}: core {width:g} x {height:g} um, {rows:.2f} rows, "
            f"die {die_width:.3f} x {die_height:.3f} um, {die_area:.0f} um2")
        if die_area > COMPACT_DIE_LIMIT_UM2:
            failures.append(f"utilization: {where} makes a die of {die_area:.0f} um2, "
                            f"over the specification's {COMPACT_DIE_LIMIT_UM2:.0f} um2")
        if abs(rows - round(rows)) > 1e-6:
            failures.append(f"utilization: {where} sets a core height of {height:g} um, {rows:.2f} rows, "
                            f"not a whole number of {ROW_HEIGHT_UM} um rows")


def check_outline(design, failures):
    x1, y1, x2, y2 = design.die
    width = x2 - x1
    height = y2 - y1
    ratio = height / width if width > 0 else 0.0
    say(f"[outline] die {width:.2f} x {height:.2f} um, height over width {ratio:.3f} (target {ASPECT} +/- {ASPECT_TOLERANCE})")
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline: height over width is {ratio:.3f}, not {ASPECT} +/- {ASPECT_TOLERANCE}")


def check_keepouts(design, lef, failures):
    macros = [c for c in design.components.values() if c.master == MACRO]
    if not macros:
        failures.append(f"keepouts: no {MACRO} instance to check")
        return
    hard = [rect for kind, rect, flags in design.blockages
            if kind == "PLACEMENT" and "PARTIAL" not in flags and "SOFT" not in flags and "COMPONENT" not in flags]
    bands = []
    for comp in sorted(macros, key=lambda c: c.name):
        macro = lef.macro(comp.master)
        if comp.x is None:
            failures.append(f"keepouts: {comp.name} is not placed")
            continue
        box = placed_box(comp, macro)
        face, _ = pin_face(comp, macro)
        band = band_of(box, face, PIN_BAND_UM)
        halo_ok = False
        if comp.halo and len(comp.halo) == 4:
            side_index = {"W": 0, "S": 1, "E": 2, "N": 3}[face]
            halo_ok = comp.halo[side_index] >= PIN_BAND_UM - 1e-6
        # Kept out: under a hard blockage, or with no row to place a cell on
        blocked = clip(hard, band)
        rows = clip(design.rows, band)
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        kept = band_area + union_area(blocked) - union_area(blocked + rows)
        share = kept / band_area if band_area else 0.0
        source = "halo" if halo_ok else f"blockages or cut rows keep {100 * share:.1f}% free"
        say(f"[keepouts] {comp.name}: pin face {face}, band {PIN_BAND_UM} um, {source}")
        if not halo_ok and share < 0.999:
            failures.append(f"keepouts: the {face} pin face of {comp.name} has no {PIN_BAND_UM} um band "
                            f"(blockages or cut rows keep {100 * share:.1f}% free, halo {comp.halo})")
        bands.append((comp.name, band))
    intruders = {}
    for comp in design.components.values():
        macro = lef.macro(comp.master)
        if layout.is_block(macro) or layout.is_tap(macro) or comp.x is None:
            continue
        box = placed_box(comp, macro)
        for name, band in bands:
            if overlap(box, band):
                intruders.setdefault(name, []).append(comp.name)
    for name, cells in sorted(intruders.items()):
        failures.append(f"keepouts: {len(cells)} cells lie in the pin band of {name}, for example {cells[0]}")
    say(f"[keepouts] {sum(len(v) for v in intruders.values())} standard cells in pin bands")


def check_pins(design, failures):
    x1, y1, x2, y2 = design.die
    sides = {}
    signal_ports = [p for p in design.ports.values() if p.use not in ("POWER", "GROUND")]
    if not signal_ports:
        failures.append("pins: the DEF has no signal pins")
        return
    wrong = []
    for port in signal_ports:
        want = expected_side(port.name)
        if want is None:
            wrong.append(f"{port.name} belongs to no pin group")
            continue
        if port.x is None:
            wrong.append(f"{port.name} is not placed")
            continue
        distance = {"W": port.x - x1, "E": x2 - port.x, "S": port.y - y1, "N": y2 - port.y}
        side = min(distance, key=distance.get)
        if distance[side] > EDGE_UM:
            wrong.append(f"{port.name} is {distance[side]:.2f} um inside the die")
            continue
        sides.setdefault(side, []).append(port)
        if side != want:
            wrong.append(f"{port.name} is on the {side} edge, not {want}")
    for side in "NESW":
        say(f"[pins] {side} edge: {len(sides.get(side, []))} pins")
    for item in wrong[:10]:
        say(f"[pins] {item}")
    if wrong:
        failures.append(f"pins: {len(wrong)} pins misplaced, for example {wrong[0]}")
    spans = []
    for prefix in WEST_ORDER:
        ys = [p.y for p in sides.get("W", []) if p.name.startswith(prefix)]
        if not ys:
            failures.append(f"pins: no {prefix}* pin on the west edge")
            return
        spans.append((prefix, min(ys), max(ys)))
        say(f"[pins] {prefix}* from y {min(ys):.2f} to {max(ys):.2f} um")
    for (upper, upper_low, _), (lower, _, lower_high) in zip(spans, spans[1:]):
        if upper_low <= lower_high:
            failures.append(f"pins: {upper}* and {lower}* are not in order from north to south on the west edge")


def classify_macro(name):
    bank = re.search(r"bank\D{0,3}(\d)", name, flags=re.I)
    roles = [role for role in ("stack", "ray", "state") if re.search(rf"(^|[^a-z]){role}([^a-z]|$)", name, flags=re.I)]
    if not bank or len(roles) != 1:
        return None, None
    return int(bank.group(1)), roles[0]


def check_macros(design, lef, failures):
    macros = [c for c in design.components.values() if lef.macro(c.master).cls.startswith("BLOCK")]
    say(f"[macros] {len(macros)} macros")
    if len(macros) != MACRO_COUNT or any(c.master != MACRO for c in macros):
        failures.append(f"macros: expected {MACRO_COUNT} {MACRO}, found {len(macros)} blocks")
    grid = {}
    for comp in macros:
        bank, role = classify_macro(comp.name)
        if bank is None:
            failures.append(f"macros: can't tell the bank and role of {comp.name}")
            continue
        if (bank, role) in grid:
            failures.append(f"macros: two macros are bank {bank} {role}")
        grid[(bank, role)] = comp
        if comp.status not in ("FIXED", "PLACED"):
            failures.append(f"macros: {comp.name} is {comp.status}")
            continue
        want = MACRO_ORIENT[role]
        status = "ok" if comp.orient == want else f"FAIL, want {ORIENT_NAME[want]}"
        say(f"[macros] bank {bank} {role:5s} {ORIENT_NAME.get(comp.orient, comp.orient):4s} "
            f"at ({comp.x:.2f}, {comp.y:.2f}) {status}")
        if comp.orient != want:
            failures.append(f"macros: bank {bank} {role} is {ORIENT_NAME.get(comp.orient, comp.orient)}, "
                            f"not {ORIENT_NAME[want]}")
    for bank in range(4):
        row = [grid.get((bank, role)) for role in ("stack", "ray", "state")]
        if None in row or any(c.x is None for c in row):
            failures.append(f"macros: bank {bank} lacks a placed stack, ray or state macro")
            continue
        if not row[0].x < row[1].x < row[2].x:
            failures.append(f"macros: bank {bank} is not stack, ray, state from west to east")
    for bank in range(3):
        upper = grid.get((bank, "stack"))
        lower = grid.get((bank + 1, "stack"))
        if upper and lower and upper.y is not None and lower.y is not None and not upper.y > lower.y:
            failures.append(f"macros: bank {bank} is not north of bank {bank + 1}")


def bank_macro_boxes(design, lef):
    """Placed box of each bank macro by bank and role."""
    boxes = {}
    for comp in design.components.values():
        macro = lef.macro(comp.master)
        if not layout.is_block(macro) or comp.x is None:
            continue
        bank, role = classify_macro(comp.name)
        if bank is not None:
            boxes[(bank, role)] = placed_box(comp, macro)
    return boxes


def check_tracker(design, lef, plan, asked, failures):
    if plan != "compact":
        say("[tracker] skipped: A0's tracker was not held in its row gap, so only the compact plan checks it")
        if asked:
            failures.append("tracker: A0's plan holds the tracker to no row gap, so run this section with --plan compact")
        return

    # Find the row gap between banks 1 and 2
    boxes = bank_macro_boxes(design, lef)
    for bank in (1, 2):
        if any((bank, role) not in boxes for role in ("stack", "ray", "state")):
            failures.append(f"tracker: bank {bank} lacks a placed stack, ray or state macro, so the gap can't be found")
            return
    bottom = max(boxes[(2, role)][3] for role in ("stack", "ray", "state"))
    top = min(boxes[(1, role)][1] for role in ("stack", "ray", "state"))
    left = min(boxes[(bank, "stack")][0] for bank in (1, 2)) - TRACKER_WEST_SLACK_UM
    say(f"[tracker] gap between banks 1 and 2: y {bottom:.2f} to {top:.2f} um, x from {left:.2f} um east")
    if bottom >= top:
        failures.append(f"tracker: bank 2's macros reach y {bottom:.2f} um, not below bank 1's at {top:.2f} um")
        return

    # Hold every tracker cell to the gap
    cells = [c for c in design.components.values()
             if c.name.startswith(TRACKER_PREFIX) and not layout.is_block(lef.macro(c.master))]
    if not cells:
        failures.append(f"tracker: no standard cell named {TRACKER_PREFIX}* in the DEF")
        return
    outside = []
    for comp in sorted(cells, key=lambda c: c.name):
        if comp.x is None:
            outside.append(f"{comp.name} (not placed)")
            continue
        x1, y1, x2, y2 = placed_box(comp, lef.macro(comp.master))
        if x1 < left - 1e-6 or y1 < bottom - 1e-6 or y2 > top + 1e-6:
            outside.append(f"{comp.name} at ({x1:.2f}, {y1:.2f})")
    say(f"[tracker] {len(cells)} cells checked, {len(outside)} outside the gap")
    for item in outside[:TRACKER_LISTED]:
        say(f"[tracker] outside: {item}")
    if outside:
        failures.append(f"tracker: {len(outside)} of {len(cells)} tracker cells lie outside the gap between "
                        f"banks 1 and 2, for example {', '.join(outside[:3])}")


def synchronizer_first_stages(tracer, flops, domains):
    """Flops of a synchronizer wrapper that capture from the other clock."""
    stages = set()
    for name in flops:
        if not SYNC_NAME.search(name):
            continue
        sources = tracer.cone_flops(tracer.net_of(name, "D"))
        if any(domains.get(source) not in (None, domains.get(name)) for source in sources):
            stages.add(name)
    return stages


def check_scan(design, lef, failures):
    chains_wanted = layout.read_package_constant("SCAN_CHAINS")
    tracer = layout.Tracer(design, lef)
    flops = layout.flops_of(design)
    on_chain = set()
    domains = {}
    for name in flops:
        domains[name] = tracer.clock_root(name)
    untraced = [name for name, root in domains.items() if root not in ("clk", "apb_pclk")]
    if untraced:
        failures.append(f"scan: the clock of {len(untraced)} flops traces to no clock port, for example {untraced[0]}")
    say(f"[scan] {len(flops)} flops, {sum(1 for r in domains.values() if r == 'clk')} on clk, "
        f"{sum(1 for r in domains.values() if r == 'apb_pclk')} on apb_pclk")
    first_stages = synchronizer_first_stages(tracer, flops, domains)
    say(f"[scan] {len(first_stages)} synchronizer first stages")
    if not first_stages:
        failures.append("scan: no synchronizer first stage found, so chain ends can't be judged")
    for index in range(chains_wanted):
        chain = layout.trace_chain(tracer, index)
        want = "apb_pclk" if index == chains_wanted - 1 else "clk"
        if chain.error:
            say(f"[scan] chain {index}: broken, {chain.error}")
            failures.append(f"scan: chain {index} is broken: {chain.error}")
            continue
        doubled = [f for f in chain.flops if f in on_chain]
        on_chain.update(chain.flops)
        foreign = [f for f in chain.flops if domains.get(f) != want]
        length = len(chain.flops)
        say(f"[scan] chain {index}: {length} flops on {want}, {len(foreign)} from another clock")
        if doubled:
            failures.append(f"scan: chain {index} shares {len(doubled)} flops with another chain")
        if foreign:
            failures.append(f"scan: chain {index} holds {len(foreign)} flops that are not on {want}, "
                            f"for example {foreign[0]} on {domains.get(foreign[0])}")
        low = CLOCK_CHAIN_LENGTH * (1 - CHAIN_TOLERANCE)
        high = CLOCK_CHAIN_LENGTH * (1 + CHAIN_TOLERANCE)
        if want == "clk" and not low <= length <= high:
            failures.append(f"scan: chain {index} has {length} flops, outside {low:.0f} to {high:.0f}")
        if want == "apb_pclk" and length > high:
            failures.append(f"scan: chain {index} has {length} flops, over {high:.0f}")
        if length == 0:
            failures.append(f"scan: chain {index} holds no flop")
            continue
        last = chain.flops[-1]
        if last in first_stages:
            failures.append(f"scan: chain {index} ends on {last}, a synchronizer's first stage")
    off_chain = [f for f in flops if f not in on_chain]
    say(f"[scan] {len(on_chain)} flops on chains, {len(off_chain)} off them")
    if len(off_chain) > RESET_SYNC_FLOPS:
        failures.append(f"scan: {len(off_chain)} flops are on no chain, more than the {RESET_SYNC_FLOPS} "
                        f"reset synchronizer flops, for example {off_chain[0]}")
    scan_off = [f for f in off_chain if layout.is_scan_flop(design.components[f].master)]
    if scan_off:
        failures.append(f"scan: {len(scan_off)} scan flops are on no chain, for example {scan_off[0]}")


def flow_settings(paths):
    found = []
    for path in paths:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0]
                match = re.search(r"set_routing_layers\b.*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", text)
                if match:
                    found.append((f"{path}:{number}", "signal", match.group(1), match.group(2)))
                for key, which in (("MIN_ROUTING_LAYER", 0), ("MAX_ROUTING_LAYER", 1)):
                    match = re.search(rf"\b{key}\s*[:?]?=\s*(\w+)", text)
                    if match:
                        found.append((f"{path}:{number}", key, match.group(1), which))
    return found


def flow_files(flow_paths):
    files = []
    for pattern in flow_paths:
        if os.path.isdir(pattern):
            for extension in ("mk", "tcl", "cfg"):
                files.extend(glob.glob(os.path.join(pattern, "**", f"*.{extension}"), recursive=True))
        elif os.path.isfile(pattern):
            files.append(pattern)
    return sorted(set(files))


def check_layers(design, flow_paths, failures):
    files = flow_files(flow_paths)
    say(f"[layers] reading {len(files)} flow files")
    settings = flow_settings(files)
    if not settings:
        failures.append("layers: no routing layer setting (set_routing_layers -signal or MIN/MAX_ROUTING_LAYER) "
                        f"in {', '.join(flow_paths)}")
    for where, kind, first, second in settings:
        if kind == "signal":
            say(f"[layers] {where}: signal {first}-{second}")
            if (first, second) != SIGNAL_LAYERS:
                failures.append(f"layers: {where} routes signals on {first}-{second}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
        else:
            say(f"[layers] {where}: {kind} {first}")
            if first != SIGNAL_LAYERS[second]:
                failures.append(f"layers: {where} sets {kind} to {first}, not {SIGNAL_LAYERS[second]}")
    if design.routed:
        allowed = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
        high = {}
        for net, layers in design.net_layers.items():
            for layer in layers - allowed:
                high.setdefault(layer, []).append(net)
        for layer, nets in sorted(high.items()):
            failures.append(f"layers: {len(nets)} signal nets use {layer}, for example {nets[0]}")
        say(f"[layers] routed: {len(design.net_layers)} nets with wires, {sum(len(v) for v in high.values())} above M7")
    else:
        say("[layers] the DEF holds no signal wires yet")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed design")
    parser.add_argument("--def", dest="def_path", default="build/flow/3_place.def")
    parser.add_argument("--flow", nargs="+", default=["flow", "Makefile"],
                        help="flow files or folders that hold the layer and outline settings")
    parser.add_argument("--plan", choices=PLANS, default="a0",
                        help="targets to judge by: A0 or the compact derivative")
    parser.add_argument("--only", default=None, help=f"comma-separated sections of {','.join(SECTIONS)}")
    args = parser.parse_args()
    asked = args.only is not None
    only = args.only if asked else ",".join(SECTIONS)
    sections = [s.strip() for s in only.split(",") if s.strip()]
    unknown = [s for s in sections if s not in SECTIONS]
    if unknown:
        layout.finish("FLOORPLAN", [f"unknown section {unknown[0]}, not one of {', '.join(SECTIONS)}"])
    say(f"floorplan targets of plan {args.plan}")
    failures = []
    try:
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_def(args.def_path, lef)
        for section in sections:
            say(f"checking {section}")
            if section == "utilization":
                check_utilization(design, lef, args.plan, failures)
                check_utilization_setting(args.flow, args.plan, failures)
            elif section == "outline":
                check_outline(design, failures)
            elif section == "keepouts":
                check_keepouts(design, lef, failures)
            elif section == "pins":
                check_pins(design, failures)
            elif section == "macros":
                check_macros(design, lef, failures)
            elif section == "scan":
                check_scan(design, lef, failures)
            elif section == "layers":
                check_layers(design, args.flow, failures)
            elif section == "tracker":
                check_tracker(design, lef, args.plan, asked, failures)
    except CheckError as error:
        failures.append(f"can't check: {error}")
    except (ValueError, IndexError, KeyError) as error:
        failures.append(f"can't read the input: {type(error).__name__} {error}")
    layout.finish("FLOORPLAN", failures)


if __name__ == "__main__":
    main()
