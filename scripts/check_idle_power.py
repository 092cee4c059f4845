#!/usr/bin/env python3
# Standard-cell idle power against full load

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

# Idle power of the standard cells at most this share of their full-load power
IDLE_SHARE_MAX = 0.15

# Below this share of annotated pins the report prices guessed activity
ANNOTATED_MIN = 0.90

WINDOW_FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def read_figures(path):
    figures = {}
    with layout.open_text(path) as handle:
        for line in handle:
            match = re.match(r"^\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
            if match and match.group(1) in WINDOW_FIGURES:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CheckError(f"can't read {line.strip()!r}")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{path} prints no FIGURE {', '.join(missing)}")
    return figures


def windows(args):
    figures = read_figures(args.log)
    for kind in ("load", "idle"):
        start = figures[f"{kind}_start_ns"]
        end = figures[f"{kind}_end_ns"]
        say(f"{kind} window {start} to {end} ns")
        if not 0 <= start < end:
            raise CheckError(f"the {kind} window {start} to {end} ns is empty")
    with open(args.out, "w") as out:
        for name in WINDOW_FIGURES:
            out.write(f"{name.replace('_ns', '_ps')}={round(figures[name] * 1000)}\n")
    say(f"wrote {args.out}")


_SAIF_NET = re.compile(r"\(((?:\\.|[^\s()\\])+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)(?:\s*\(TC \d+\))?(?:\s*\(IG \d+\))?)\)")


def saif_escape(name):
    # The timer's reader takes escaped brackets, but an escaped dot or dollar
    # stops a name from matching.
    return re.sub(r"([\[\]])", r"\\\1", name)


def scope_body(text, scope):
    """Return the text of one INSTANCE path without the instances inside it."""
    position = 0
    for level in scope:
        match = re.compile(rf"\(INSTANCE\s+{re.escape(level)}\s").search(text, position)
        if match is None:
            return None
        position = match.end()
    depth = 1
    kept = []
    start = position
    index = position
    nested = 0
    while index < len(text) and depth > 0:
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "(":
            if nested == 0 and text.startswith("(INSTANCE", index):
                kept.append(text[start:index])
                nested = depth
            depth += 1
        elif char == ")":
            depth -= 1
            if nested and depth == nested:
                nested = 0
                start = index + 1
        index += 1
    if not nested:
        kept.append(text[start:index])
    return "".join(kept)


def pins(args):
    # The simulator records nets alone, while the timer annotates pins, so each
    # net's activity is given to every pin on it.
    with layout.open_text(args.saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+([^)]+)\)", text)
    if not duration or not timescale:
        raise CheckError(f"{args.saif} has no DURATION or TIMESCALE")
    scope = args.scope.split("/")
    body = scope_body(text, scope)
    if body is None:
        raise CheckError(f"{args.saif} has no scope {args.scope}")
    activity = {}
    for match in _SAIF_NET.finditer(body):
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = " ".join(match.group(2).split())
    if not activity:
        raise CheckError(f"{args.saif} records no net")
    design = layout.read_verilog(args.netlist, args.top)
    by_instance = {}
    for (inst, pin), net in design.pin_net.items():
        by_instance.setdefault(inst, []).append((pin, net))
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(DIVIDER / )',
             f'(TIMESCALE {timescale.group(1)})', f'(DURATION {duration.group(1)})']
    lines += [f"(INSTANCE {saif_escape(level)}" for level in scope]
    lines.append("(NET")
    ports = [p for p in design.ports if p in activity]
    lines += [f"({saif_escape(p)} {activity[p]})" for p in ports]
    lines.append(")")
    found = 0
    total = 0
    for inst, connections in sorted(by_instance.items()):
        entries = []
        for pin, net in sorted(connections):
            total += 1
            if net in activity:
                entries.append(f"({saif_escape(pin)} {activity[net]})")
        if entries:
            found += len(entries)
            lines.append(f"(INSTANCE {saif_escape(inst)}")
            lines.append("(NET")
            lines += entries
            lines.append(")")
            lines.append(")")
    lines += [")"] * len(scope)
    lines.append(")")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"{found} of {total} instance pins and {len(ports)} ports carry activity, written to {args.out}")
    if total == 0 or found < ANNOTATED_MIN * total:
        raise CheckError(f"only {found} of {total} pins have activity: the scope or the netlist does not match")


def read_power_report(path):
    groups = {}
    annotated = None
    unannotated = None
    with layout.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[words[0]] = float(words[4])
                except ValueError:
                    raise CheckError(f"{path}: can't read {line.strip()!r}")
            elif len(words) == 2 and words[0] in ("saif", "vcd") and words[1].isdigit():
                annotated = (annotated or 0) + int(words[1])
            elif len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
                unannotated = int(words[1])
    missing = [g for g in ("Total", "Macro", "Pad") if g not in groups]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)} row of a power report")
    if annotated is None or unannotated is None:
        raise CheckError(f"{path} has no activity annotation summary")
    share = annotated / (annotated + unannotated) if annotated + unannotated else 0.0
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    return cells, groups, share


def check(args):
    failures = []
    results = {}
    for kind, path in (("load", args.load), ("idle", args.idle)):
        cells, groups, share = read_power_report(path)
        results[kind] = cells
        say(f"{kind}: total {groups['Total'] * 1e3:.3f} mW, macros {groups['Macro'] * 1e3:.3f} mW, "
            f"standard cells {cells * 1e3:.3f} mW, {100 * share:.1f}% of pins annotated")
        if share < ANNOTATED_MIN:
            failures.append(f"{kind}: only {100 * share:.1f}% of pins have simulated activity")
    if results["load"] <= 0:
        raise CheckError("full-load standard-cell power is not positive")
    ratio = results["idle"] / results["load"]
    say(f"idle over full load: {100 * ratio:.1f}% (at most {100 * IDLE_SHARE_MAX:.0f}%)")
    if ratio > IDLE_SHARE_MAX:
        failures.append(f"standard-cell idle power is {100 * ratio:.1f}% of full load, over {100 * IDLE_SHARE_MAX:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell idle power against full load")
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("windows", help="read the power windows from a workload log")
    window_parser.add_argument("--log", required=True)
    window_parser.add_argument("--out", required=True)
    pin_parser = commands.add_parser("pins", help="give a simulator's net activity to the pins of each net")
    pin_parser.add_argument("--saif", required=True)
    pin_parser.add_argument("--netlist", required=True)
    pin_parser.add_argument("--top", default="chebec_rsu")
    pin_parser.add_argument("--scope", default="chebec_rsu_tb/dut")
    pin_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="compare the idle and full-load power reports")
    check_parser.add_argument("--load", required=True)
    check_parser.add_argument("--idle", required=True)
    args = parser.parse_args()
    label = {"windows": "POWER WINDOWS", "pins": "POWER ACTIVITY", "check": "IDLE POWER"}[args.command]
    failures = []
    try:
        if args.command == "windows":
            windows(args)
        elif args.command == "pins":
            pins(args)
        else:
            failures = check(args)
    except CheckError as error:
        failures.append(f"can't check: {error}")
    layout.finish(label, failures)


if __name__ == "__main__":
    main()
