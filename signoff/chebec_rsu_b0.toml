# Chebec-RSU B0 sign-off configuration
include = "signoff/chebec_rsu_b0.limits.toml"
design = "design.json"
patience = 4

# The flow's output folder; another run's folder can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/7_b0.def"
gds = "$flow/7_b0.gds"

# B0 starts from the routed A0 layout; macros, pins, the clock tree and the logic stay
[frozen]
start = "$flow/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a timing ECO on the routed A0 design: only data cells are added, resized or moved"

# At most 3% of A0's 87,512 routed standard cells (fill, taps and end caps not counted) may change
[[goal]]
figure = "b0_cells_changed"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 2625

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# Scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# CTRL holds two bits; the register map ignores the other write data bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CTRL is the only writable register and has two bits; the interface's register map ignores write data bits 31:2"

# Crossings between clk and apb_pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_request", "u_apb_regs.ctrl_ack", "u_apb_regs.status_request", "u_apb_regs.status_ack"]
reason = "the four-phase handshake bits of the CTRL and status crossings, each through a two-flop rsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_held"]
reason = "CTRL is held stable while its request is high and is taken in clk only after the synchronized request rises; the taking half is also reset by a copy of the APB reset in clk and passes one round after any reset, and after an APB reset the first round carries ctrl_held unchanged, so no request from before a reset is taken while ctrl_held reloads"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_held"]
reason = "the counter snapshot is held stable while its request is high and is taken in apb_pclk only after the synchronized request rises; the taking half is also reset by a copy of the core reset in apb_pclk and passes one round after any reset, and after a core reset the first round carries status_held unchanged, so no request from before a reset is taken while status_held reloads"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through a two-flop synchronizer in each clock domain"
