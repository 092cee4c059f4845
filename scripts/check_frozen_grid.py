#!/usr/bin/env python3
# Frozen grid and macros of a stepping

import argparse
import re
import sys

MACRO_MASTERS = ("fakeram7_64x256",)
MACRO_COUNT = 12


class CheckError(Exception):
    pass


def read_def(path):
    """The via definitions, the special nets and the macro placements of a DEF."""
    try:
        handle = open(path)
    except OSError:
        raise CheckError(f"missing input {path}")
    sections = {"VIAS": None, "SPECIALNETS": None}
    macros = {}
    current = None
    lines = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None and word in sections:
                current = word
                lines = [line.rstrip()]
                continue
            if current is not None:
                lines.append(line.rstrip())
                if line.startswith(f"END {current}"):
                    sections[current] = lines
                    current = None
                continue
            if word == "COMPONENTS":
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                match = component.match(line)
                if match and match.group(2) in MACRO_MASTERS:
                    name, master, status, x, y, orient = match.groups()
                    macros[name] = (master, status, int(x), int(y), orient)
    for name, lines in sections.items():
        if lines is None:
            raise CheckError(f"{path} has no complete {name} section")
    if len(macros) != MACRO_COUNT:
        raise CheckError(f"{path} places {len(macros)} macros, not {MACRO_COUNT}")
    return sections, macros


def first_difference(before, after):
    for index, (old, new) in enumerate(zip(before, after)):
        if old != new:
            return index, old, new
    return min(len(before), len(after)), "(end)" if len(before) < len(after) else "", "(end)"


def main():
    parser = argparse.ArgumentParser(description="Compare the power grid and macros of two layouts")
    parser.add_argument("--start", required=True, help="DEF of the frozen revision")
    parser.add_argument("--final", required=True, help="DEF of the stepping")
    args = parser.parse_args()

    try:
        print(f"frozen: reading {args.start}")
        start_sections, start_macros = read_def(args.start)
        print(f"frozen: reading {args.final}")
        final_sections, final_macros = read_def(args.final)
    except CheckError as error:
        print(f"frozen: FAIL, {error}")
        return 1

    faults = []
    for name in ("VIAS", "SPECIALNETS"):
        before = start_sections[name]
        after = final_sections[name]
        if before != after:
            index, old, new = first_difference(before, after)
            faults.append(f"{name} differs at its line {index + 1}: '{old.strip()}' became '{new.strip()}'")
        else:
            print(f"frozen: {name} equal, {len(before)} lines")
    for name, place in sorted(start_macros.items()):
        if name not in final_macros:
            faults.append(f"macro {name} is missing")
        elif final_macros[name] != place:
            faults.append(f"macro {name} moved from {place} to {final_macros[name]}")
    for name in sorted(set(final_macros) - set(start_macros)):
        faults.append(f"macro {name} is new")
    if not faults:
        print(f"frozen: {len(start_macros)} macros in the same places and orientations")

    for fault in faults:
        print(f"frozen: {fault}")
    print("frozen: FAIL" if faults else "frozen: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
