#!/usr/bin/env python3
"""Write scan_broken.v: a stitched netlist of two flops a chain with faults."""

import pathlib
import re

# Read the chain count from the package, as the scan checks do
package = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "rsu_pkg.sv"
chains = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package.read_text()).group(1))
config = chains - 1

lines = [
    "// Stitched netlist with a stopped chain clock (chain 4), a crossed chain (chain 7)",
    "// and an inverter inside chain 12; written by make_scan_broken.py",
    "module chebec_rsu (clk, rst_n, apb_pclk, apb_presetn, scan_en, scan_mode, scan_in, scan_out);",
    "  input clk;",
    "  input rst_n;",
    "  input apb_pclk;",
    "  input apb_presetn;",
    "  input scan_en;",
    "  input scan_mode;",
    f"  input [{chains - 1}:0] scan_in;",
    f"  output [{chains - 1}:0] scan_out;",
    "  wire tie_low;",
    "  wire gated_clk;",
]
for chain in range(chains):
    lines.append(f"  wire q_{chain}_0;")
    lines.append(f"  wire q_{chain}_1;")
lines.append("  wire inverted_12;")
lines.append("  TIELOx1_ASAP7_75t_L tie (.L(tie_low));")
lines.append("  ICGx1_ASAP7_75t_L \\u_cmd.gate  (.CLK(clk), .ENA(tie_low), .SE(tie_low), .GCLK(gated_clk));")
for chain in range(chains):
    clock = "apb_pclk" if chain == config else ("gated_clk" if chain == 4 else "clk")
    second_in = {7: "q_8_0", 12: "inverted_12"}.get(chain, f"q_{chain}_0")
    lines.append(f"  SDFHx1_ASAP7_75t_L \\chain{chain}.q_reg[0]  (.CLK({clock}), .D(tie_low), .SE(scan_en), "
                 f".SI(scan_in[{chain}]), .QN(q_{chain}_0));")
    lines.append(f"  SDFHx1_ASAP7_75t_L \\chain{chain}.q_reg[1]  (.CLK({clock}), .D(q_{chain}_0), .SE(scan_en), "
                 f".SI({second_in}), .QN(q_{chain}_1));")
    lines.append(f"  BUFx2_ASAP7_75t_L out_buffer_{chain} (.A(q_{chain}_1), .Y(scan_out[{chain}]));")
lines.append("  INVx1_ASAP7_75t_L chain12_inverter (.A(q_12_0), .Y(inverted_12));")
lines.append("endmodule")

pathlib.Path(__file__).with_name("scan_broken.v").write_text("\n".join(lines) + "\n")
