#!/usr/bin/env python3
# Clock skew, insertion delay and macro clock offset

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

# The specification's clock transition
CLOCK_TRANSITION_MAX_PS = 80.0

# Macros take their clock ahead of the registers by their hold requirement at
# the fast corner. At the slow corner the same buffers give about 85 ps, which
# the macro input paths have booked.
MACRO_EARLY_MIN_FF_PS = 50.0
MACRO_EARLY_BOOKED_SS_PS = 85.0

CLOCKS = ("clk", "apb_pclk")


def read_report(path, corner):
    registers = {}
    macros = {}
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[0] != corner or words[1] not in ("register", "macro"):
                raise CheckError(f"{path}:{number}: can't read {line.strip()!r}")
            try:
                arrival = float(words[4])
                transition = float(words[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: can't read {line.strip()!r}")
            table = registers if words[1] == "register" else macros
            table[words[3]] = (words[2], arrival, transition)
    for pin in macros:
        registers.pop(pin, None)
    if not registers:
        raise CheckError(f"{path} lists no register clock pin")
    return registers, macros


def check_corner(corner, registers, macros, failures):
    means = {}
    unclocked = [pin for pin, (clock, _, _) in registers.items() if clock not in CLOCKS]
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} register clock pins have no clock of {', '.join(CLOCKS)}, "
                        f"for example {unclocked[0]} ({registers[unclocked[0]][0]})")
    say(f"{corner}: clock      registers  insertion min  mean    max   skew  transition max (ps)")
    for clock in CLOCKS:
        entries = [(arrival, transition) for c, arrival, transition in registers.values() if c == clock]
        if not entries:
            failures.append(f"{corner}: no register on {clock}")
            continue
        arrivals = [a for a, _ in entries]
        transition = max(t for _, t in entries)
        means[clock] = sum(arrivals) / len(arrivals)
        say(f"{corner}: {clock:10s} {len(entries):9d}  {min(arrivals):13.1f} {means[clock]:6.1f} {max(arrivals):6.1f} "
            f"{max(arrivals) - min(arrivals):6.1f}  {transition:14.1f}")
        if transition > CLOCK_TRANSITION_MAX_PS:
            failures.append(f"{corner}: a {clock} register clock pin has a {transition:.1f} ps transition, "
                            f"over {CLOCK_TRANSITION_MAX_PS:.0f} ps")
    if not macros:
        failures.append(f"{corner}: the report lists no macro clock pin")
        return
    if "clk" not in means:
        return
    for pin, (clock, arrival, transition) in sorted(macros.items()):
        early = means["clk"] - arrival
        say(f"{corner}: macro {pin} on {clock}: arrival {arrival:.1f} ps, {early:.1f} ps ahead of the mean register")
        if clock != "clk":
            failures.append(f"{corner}: macro clock pin {pin} is on {clock}, not clk")
        if transition > CLOCK_TRANSITION_MAX_PS:
            failures.append(f"{corner}: macro clock pin {pin} has a {transition:.1f} ps transition")
        if corner == "ff" and early < MACRO_EARLY_MIN_FF_PS:
            failures.append(f"ff: macro clock pin {pin} is {early:.1f} ps ahead of the registers, "
                            f"less than {MACRO_EARLY_MIN_FF_PS:.0f} ps")
        if corner == "ss" and early > MACRO_EARLY_BOOKED_SS_PS:
            say(f"ss: note: {pin} is {early - MACRO_EARLY_BOOKED_SS_PS:.1f} ps earlier than the "
                f"{MACRO_EARLY_BOOKED_SS_PS:.0f} ps booked in the macro input paths")


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay and macro clock offset")
    parser.add_argument("--ss", required=True, help="clock report at the slow corner")
    parser.add_argument("--ff", required=True, help="clock report at the fast corner")
    args = parser.parse_args()
    failures = []
    try:
        for corner, path in (("ss", args.ss), ("ff", args.ff)):
            say(f"reading {path}")
            registers, macros = read_report(path, corner)
            check_corner(corner, registers, macros, failures)
    except CheckError as error:
        failures.append(f"can't check: {error}")
    layout.finish("CLOCK TREE", failures)


if __name__ == "__main__":
    main()
