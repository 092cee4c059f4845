#!/usr/bin/env python3
# Threshold flavour share and hold buffer area of a layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

SLVT_SHARE_MAX = 0.25
HOLD_AREA_SHARE_MAX = 0.10

# The router's hold repair names each buffer that it inserts hold<N>, and the B0 and closing ECOs their
# delay cells b0_hold<N> and eco_hold<N>
HOLD_NAME = re.compile(r"^(b0_|eco_)?hold\d+$")


def logic_cells(design, lef):
    cells = []
    for comp in design.components.values():
        macro = lef.macro(comp.master)
        if layout.is_block(macro) or layout.is_physical_only(macro):
            continue
        cells.append((comp, macro))
    if not cells:
        raise CheckError("the layout holds no standard cell")
    return cells


def check_flavours(cells, failures):
    counts = {}
    for comp, _ in cells:
        flavour = layout.vt_of(comp.master)
        if flavour is None:
            raise CheckError(f"can't tell the threshold flavour of {comp.master}")
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    for flavour in ("L", "R", "SL", "SRAM"):
        if flavour in counts:
            say(f"flavour {flavour:4s} {counts[flavour]:7d} cells, {100 * counts[flavour] / total:5.1f}%")
    share = counts.get("SL", 0) / total
    say(f"SLVT share {100 * share:.1f}% of {total} cells (at most {100 * SLVT_SHARE_MAX:.0f}%)")
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT cells are {100 * share:.1f}% of cells, over {100 * SLVT_SHARE_MAX:.0f}%")


def check_hold(cells, log_paths, failures):
    area = sum(macro.width * macro.height for _, macro in cells)
    hold = [(comp, macro) for comp, macro in cells if HOLD_NAME.match(comp.name)]
    not_buffers = [comp.name for comp, _ in hold if layout.buffer_kind(comp.master) is None]
    if not_buffers:
        raise CheckError(f"{not_buffers[0]} is named as a hold buffer but is no buffer")
    hold_area = sum(macro.width * macro.height for _, macro in hold)
    share = hold_area / area
    say(f"hold buffers {len(hold)}, {hold_area:.1f} um2 of {area:.1f} um2 cell area, {100 * share:.2f}% "
        f"(under {100 * HOLD_AREA_SHARE_MAX:.0f}%)")
    inserted = 0
    for path in log_paths:
        with layout.open_text(path) as handle:
            for line in handle:
                match = re.search(r"Inserted (\d+) hold buffers", line)
                if match:
                    inserted += int(match.group(1))
    if log_paths:
        say(f"the logs report {inserted} hold buffers inserted")
        # Later repair can remove a few hold buffers again, but a large shortfall means that the
        # layout's hold buffers carry names this script doesn't know.
        if len(hold) < 0.95 * inserted:
            raise CheckError(f"the logs report {inserted} hold buffers, the layout names {len(hold)}: "
                             "their names are not the router's")
    if share >= HOLD_AREA_SHARE_MAX:
        failures.append(f"hold buffers take {100 * share:.2f}% of cell area, not under {100 * HOLD_AREA_SHARE_MAX:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Threshold flavour share and hold buffer area of a layout")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def")
    parser.add_argument("--logs", nargs="*", default=[], help="flow logs that report inserted hold buffers")
    parser.add_argument("--only", default="flavours,hold")
    args = parser.parse_args()
    failures = []
    try:
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_def(args.def_path, lef)
        cells = logic_cells(design, lef)
        sections = args.only.split(",")
        if "flavours" in sections:
            check_flavours(cells, failures)
        if "hold" in sections:
            check_hold(cells, args.logs, failures)
    except CheckError as error:
        failures.append(f"can't check: {error}")
    layout.finish("CELL TARGETS", failures)


if __name__ == "__main__":
    main()
