#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import rsu_layout as layout
from rsu_layout import CheckError, say

HALF_PERIOD_NS = 5
LONGEST_CHAIN = 920
SIM_TIMEOUT_S = 3600


def port_groups(design):
    groups = {}
    for port in design.ports.values():
        match = re.match(r"^(\w+)\[(\d+)\]$", port.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (port.name, None)
        entry = groups.setdefault(base, [port.direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    return groups


def write_bench(design, chains, cycles, path, top):
    groups = port_groups(design)
    held = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "apb_presetn": 1}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for base, (direction, high) in sorted(groups.items()):
        width = f"[{high}:0] " if high >= 0 else ""
        kind = "reg" if direction == "INPUT" else "wire"
        lines.append(f"  {kind} {width}{base};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(groups))
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    for base, (direction, high) in sorted(groups.items()):
        if direction == "INPUT":
            lines.append(f"    {base} = {held.get(base, 0)};")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append(f"  always #{HALF_PERIOD_NS} clk = ~clk;")
    if "apb_pclk" in groups:
        lines.append(f"  always #{HALF_PERIOD_NS} apb_pclk = ~apb_pclk;")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def observed_latency(inputs, outputs, limit):
    for delay in range(1, limit):
        pairs = [(inputs[t], outputs[t + delay]) for t in range(len(outputs) - delay)]
        if len(pairs) < 16:
            break
        for invert in (0, 1):
            if all(o == str(i ^ invert) for i, o in pairs):
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--top", default="chebec_rsu")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--command", help="simulator command line instead of Icarus, with {files} and {top}")
    args = parser.parse_args()
    failures = []
    try:
        chains_wanted = layout.read_package_constant("SCAN_CHAINS")
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_verilog(args.netlist, args.top)
        layout.attach_ports(design)
        tracer = layout.Tracer(design, lef)

        # Trace the chains from their scan_out ports
        chains = []
        for index in range(chains_wanted):
            chain = layout.trace_chain(tracer, index)
            chains.append(chain)
            if chain.error:
                say(f"chain {index}: traced broken, {chain.error}")
                failures.append(f"chain {index} is broken in the netlist: {chain.error}")
            else:
                say(f"chain {index}: {len(chain.flops)} flops, {'inverting' if chain.inverted else 'not inverting'}")
        if not any(f"scan_out[{chains_wanted - 1}]" == p for p in design.ports):
            raise CheckError(f"the netlist has no port scan_out[{chains_wanted - 1}]")
        longest = max([len(c.flops) for c in chains if not c.error] or [LONGEST_CHAIN])
        cycles = 2 * longest + 64

        # Build the simulation
        os.makedirs(args.work, exist_ok=True)
        models = os.path.join(args.work, "cells.v")
        bench = os.path.join(args.work, "scan_shift_tb.v")
        cell_models.write_models(design, lef, models, stub_blocks=True)
        write_bench(design, chains_wanted, cycles, bench, args.top)
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains_wanted)]
        with open(os.path.join(args.work, "pattern.mem"), "w") as out:
            for cycle in range(cycles):
                out.write("".join(str(pattern[c][cycle]) for c in reversed(range(chains_wanted))) + "\n")
        say(f"shifting {cycles} cycles through {chains_wanted} chains")
        run_log = os.path.join(args.work, "run.log")
        files = [os.path.abspath(bench), os.path.abspath(models), os.path.abspath(args.netlist)]
        if args.command:
            command = shlex.split(args.command.format(files=" ".join(files), top="scan_shift_tb"))
            say(f"running {command[0]}")
            with open(run_log, "w") as log:
                result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT_S)
        else:
            for tool in ("iverilog", "vvp"):
                if shutil.which(tool) is None:
                    raise CheckError(f"the simulator {tool} is not installed")
            compile_log = os.path.join(args.work, "compile.log")
            # Zero-delay run: the kit's specify blocks only slow it down.
            command = ["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb"] + files
            with open(compile_log, "w") as log:
                result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SIM_TIMEOUT_S)
            if result.returncode != 0:
                raise CheckError(f"the simulator could not compile the netlist, see {compile_log}")
            say("compiled; running")
            with open(run_log, "w") as log:
                result = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=args.work, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        samples = {}
        done = False
        with open(run_log) as handle:
            for line in handle:
                match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)\s*$", line)
                if match:
                    samples[int(match.group(1))] = match.group(2).lower()
                elif line.startswith("SHIFT DONE"):
                    done = True
        if result.returncode != 0 or not done or len(samples) != cycles:
            raise CheckError(f"the simulation ended early ({len(samples)} of {cycles} cycles), see {run_log}")

        # Compare each chain's output with its input, shifted by its length
        for chain in chains:
            index = chain.index
            column = chains_wanted - 1 - index
            outputs = [samples[cycle][column] for cycle in range(cycles)]
            inputs = pattern[index]
            if chain.error:
                delay, invert = observed_latency(inputs, outputs, cycles)
                seen = f"{delay} cycles" if delay else "no shifted copy of the pattern"
                say(f"chain {index}: simulated output shows {seen}")
                continue
            length = len(chain.flops)
            invert = int(chain.inverted)
            compared = cycles - length
            wrong = [t for t in range(compared) if outputs[t + length] != str(inputs[t] ^ invert)]
            unknown = [t for t in range(compared) if outputs[t + length] in "xz"]
            if wrong:
                delay, seen_invert = observed_latency(inputs, outputs, cycles)
                seen = f"the pattern after {delay} cycles" if delay else "no shifted copy of the pattern"
                say(f"chain {index}: FAIL, {len(wrong)} of {compared} bits wrong ({len(unknown)} unknown), shows {seen}")
                failures.append(f"chain {index} shifts wrongly: {len(wrong)} of {compared} bits differ, "
                                f"{len(unknown)} unknown, expected latency {length}")
            else:
                say(f"chain {index}: {compared} bits through {length} flops ok")
    except CheckError as error:
        failures.append(f"can't check: {error}")
    except OSError as error:
        failures.append(f"can't run the simulator: {error}")
    except subprocess.TimeoutExpired:
        failures.append(f"the simulation ran over {SIM_TIMEOUT_S} s")
    layout.finish("SCAN SHIFT", failures)


if __name__ == "__main__":
    main()
