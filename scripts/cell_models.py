#!/usr/bin/env python3
# Kit cell models in every threshold flavour

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def kit_models():
    folder = os.path.join(layout.flow_home(), "platforms", "asap7", "verilog", "stdcell")
    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        path = os.path.join(folder, name)
        with layout.open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def write_models(design, lef, path, stub_blocks):
    """Write one model file with the cells that the netlist uses, in each flavour."""
    modules, primitives = kit_models()
    used = sorted({comp.master for comp in design.components.values()})
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for master in used:
            macro = lef.macro(master)
            if layout.is_block(macro):
                if stub_blocks:
                    out.write(macro_stub(macro))
                continue
            match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
            if match and match.group(1) in modules:
                text = modules[match.group(1)]
                text = text.replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)
                out.write("`celldefine\n" + text + "\n`endcelldefine\n")
            elif layout.is_physical_only(macro) or not (macro.inputs() or macro.outputs()):
                out.write(f"module {master};\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing[:5])}")
    say(f"wrote models of {len(used)} cell types to {path}")


def macro_stub(macro):
    # Scan shift never reads a macro, so its outputs are held at 0.
    buses = {}
    for pin in macro.pins.values():
        if pin.use not in ("SIGNAL", "CLOCK"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        entry = buses.setdefault(base, [pin.direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    lines = [f"module {macro.name} ("]
    lines.append(",\n".join(f"  {'output' if d == 'OUTPUT' else 'input'} wire "
                            f"{'[%d:0] ' % high if high >= 0 else ''}{base}"
                            for base, (d, high) in sorted(buses.items())))
    lines.append(");")
    for base, (direction, high) in sorted(buses.items()):
        if direction == "OUTPUT":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Kit cell models for the cells of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="chebec_rsu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stub-blocks", action="store_true", help="write macros as stubs with outputs at 0")
    args = parser.parse_args()
    try:
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_verilog(args.netlist, args.top)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        write_models(design, lef, args.out, args.stub_blocks)
    except CheckError as error:
        say(f"CELL MODELS FAIL: {error}")
        return 1
    say("CELL MODELS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
