# Compact derivative settings

# Own flow folder and constraints
FLOW_DIR := build/compact
FUNC_SDC := constraints/compact/func.sdc
SHIFT_SDC := constraints/compact/shift.sdc

# Synthesize with A0's constraints
# They differ from the derivative's only in the hold uncertainty and the transition limit, which the
# layout repairs, so the derivative starts from the same netlist as A0.
SYNTH_SDC := constraints/func.sdc

# Outline, region widths and row spaces
# The specification's floorplan section derives each figure: the core from 60% of A0's routed cells
# and macros at 1.5:1, the west strip and word channel from A0's cell area per region, and the space
# above each bank's macro row from A0's routing share and cell area per row gap.
CORE_SIZE := 192.078,287.28
REGION_WIDTHS := 37.59,25.35
ROW_SPACES := 9.85,26.72,31.90,23.18
TRACKER_FENCE_DENSITY := 0.65
TRACKER_FENCE_ALSO := u_cmd.port_slot*

# Power grid
# M6 straps at twice A0's pitch give the crossing buses back about 7% of M6. A0's static drop was
# 0.51% of the 3% limit.
PDN_M6_PITCH := 10.8

LAYOUT_SETTINGS := CORE_SIZE=$(CORE_SIZE) REGION_WIDTHS=$(REGION_WIDTHS) ROW_SPACES=$(ROW_SPACES) \
  TRACKER_FENCE_DENSITY=$(TRACKER_FENCE_DENSITY) TRACKER_FENCE_ALSO=$(TRACKER_FENCE_ALSO) PDN_M6_PITCH=$(PDN_M6_PITCH)

# Repair settings
# The derivative needs no ECO budget, so slew is repaired to 110 ps less 5% after the tree, after each
# hold repair and on the global routes. Hold is repaired to 5 ps over the 10 ps uncertainty, the same
# 15 ps in all that A0 kept. Timing-driven placement keeps none of its own buffering, and sizing gives
# slack beyond the target back for area. Placement spreads cells to 46%, just over the 43% that the
# cells need, which kept the channels from filling: at 55% detailed routing stalled at 35,000
# violations. Placement and setup repair run under A0's 150 ps limit,
# with A0's 28% margin, and the 110 ps limit is repaired after them: setup repair under 110 ps took
# 650 um2 more for the same slack.
PLACE_MAX_TRANSITION := 150
RELAX_MAX_TRANSITION := 150
RELAX_SLEW_MARGIN := 28
MAX_TRANSITION := 110
PLACE_KEEP_RESIZE := 0
PLACE_DENSITY := 0.46
SPEND_SLACK := 1
ROUTE_SPEND_SLACK := 0
SLEW_MARGIN := 5
ROUTE_SLEW_MARGIN := 5
HOLD_SLACK_MARGIN := 5
LAYOUT_SETTINGS += PLACE_KEEP_RESIZE=$(PLACE_KEEP_RESIZE) SPEND_SLACK=$(SPEND_SLACK) ROUTE_SPEND_SLACK=$(ROUTE_SPEND_SLACK) \
  SLEW_MARGIN=$(SLEW_MARGIN) \
  ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) SLEW_AFTER_HOLD=1 \
  SLEW_BUFFERS_ONLY=1 PLACE_MAX_TRANSITION=$(PLACE_MAX_TRANSITION) RELAX_MAX_TRANSITION=$(RELAX_MAX_TRANSITION) \
  RELAX_SLEW_MARGIN=$(RELAX_SLEW_MARGIN) MAX_TRANSITION=$(MAX_TRANSITION) PLACE_DENSITY=$(PLACE_DENSITY)

# Buffer chains on the global routes
# Repair buffers that feed only another buffer within 10 um are taken out ahead of each hold repair of
# the global-route stage (flow/chains.tcl): on commit bbd5b08's netlist 6,892 in three rounds, leaving
# 4 where 4,169 had stood. The closing ECO then reached +20.4 ps in its timer (against +4.9) and routed
# with no violation after its first call (run repair-c16).
GRT_SETTINGS := COLLAPSE_CHAINS=10

# Clock tree
# On commit bbd5b08's netlist the tree builder clocked the fetch-order tracker's gated subtree 17 to
# 19 ps after the register mean, and mending its port registers one at a time made it later still, to
# 417 port registers outside 30 ps; hold repair on their input paths then cost up to 627 ps of setup.
# Each coarse gate's registers are balanced to 10 ps of the mean before the port registers are mended.
CTS_GATE_WINDOW := 10

# Routing
# Global routing keeps A0's reserve on M2 but half of it on M3 to M7. With A0's reserve the repaired
# design failed global routing at the word channel of bank 2 (3,956 nets on 3,766 tracks).
ROUTE_LAYER_ADJUSTMENTS := 0.3,0.1,0.05
LAYOUT_SETTINGS += ROUTE_LAYER_ADJUSTMENTS=$(ROUTE_LAYER_ADJUSTMENTS)

# Closing ECO on the routed layout
# The final timing was read with the derivative's own 10 ps, so the hold threshold is the margin alone.
# Setup is repaired on the extracted wires to 45 ps in the ECO's own timer, because routing the changed
# nets again in crowded channels gave back about 20 to 27 ps. A second round from the first round's
# extraction, with a margin of 45 or 10 ps, ended worse than the first. The repair changes about 7,200
# cells, and the router left 14,316 violations where it routed only their nets among the others, so
# every signal wire is routed anew, and the nets of what the router leaves are taken up and routed
# again. The scan outputs' old buffers, which drive nothing after stitching, go in the same step
# (runs/compact_closure.rst). Before any repair, hold cells on the paths under the setup aim are
# taken out where every pin that they drove keeps 12 ps of hold slack (flow/hold_trim.tcl): on a
# layout of commit bbd5b08's RTL with the balanced tree, the worst port paths carried ten hold cells
# and 160 ps of hold slack at FF while they missed setup by 78 ps (runs/repair_round.rst).
# The ECO reads its constraints after the extracted wires, so that its timer times the ports against
# the register that sign-off takes (flow/eco.tcl).
ECO_SETTINGS := START_HOLD_UNCERTAINTY=10 ECO_HOLD_UNCERTAINTY=10 ECO_SLEW_MARGIN=5 SLEW_BUFFERS_ONLY=1 \
  ECO_SETUP_MARGIN=45 ECO_REMOVE_DEAD=1 ECO_REROUTE_ALL=1 ECO_TRIM_HOLD=12 ECO_SDC_AFTER_WIRES=1

# Clock sinks beyond reach on the routed layout of the second closing ECO
# The tree leaves the snapshot spill registers of banks 0 and 1 on one clock net each, driven from
# west of the macro row, with two or three of them east of it, 86 to 99 um away. Their clock
# transition read 77.0 ps at TT against sign-off's 60 ps (signoff-compact-7), where every register
# clock pin up to 67 um from its driver read 33 ps or less. Register clock pins beyond 75 um get a
# buffer beside them, which took the worst to 14.3 ps (run repair-c25).
REACH_SETTINGS := CLOCK_SINK_REACH=75

# Power recovery on the routed layout of the clock reach stage
# SLVT cells whose worst setup slack at SS is 20 ps or more, and whose output nets stay under 80% of
# the transition limit, take their LVT twins, which share footprint and pins, so nothing is placed or
# routed again. Trades on any path left under 5 ps, or that put a pin over the limit less 2% where it
# was not over before, are undone. On compact-final-2 this traded about 20,000 cells and kept setup,
# hold and the pins over the limit as they were (runs/compact_closure.rst).
# The same stage then trades every LVT cell on a path under 3 ps up to SLVT, registers too, unless its
# hold slack at SS is under 40 ps. On repair-c17's layout with the clock reach stage this traded 16
# cells and took setup from -18.2 to +5.0 ps at SS, with hold at +0.9 ps (SS) and +0.8 ps (FF) as
# before (run repair-c25).
POWER_SETTINGS := POWER_SETUP_GUARD=20 POWER_SETUP_FLOOR=5 POWER_SLEW_SHARE=0.8 POWER_SLEW_MARGIN=2 \
  POWER_RAISE_AIM=3 POWER_RAISE_HOLD_GUARD=40

# Port register skew on the routed ECO layout, ahead of the power recovery, which leaves the clock
# tree as it is
# The tree is balanced on estimated wires, and the routed clock nets left port registers up to 41.6 ps
# from the mean clock arrival at SS (signoff-compact-3), against the specification's 30 ps. The stage
# sizes clock tree cells, or hangs a late subtree on a nearer net of its own clock gate, on the
# extracted wires, wherever a port register lies more than 27 ps from the mean at SS or FF, and aims
# at 25 ps, which leaves room for the nets that it routes again. It mends hold with delay cells where a
# change takes an endpoint under 8 ps at FF (the script's default), and runs twice, the second time on
# the first's extracted wires (runs/compact_closure.rst).
SKEW_SETTINGS := SKEW_AIM=25 SKEW_TRIGGER=27 SKEW_REHANG_REACH=25

# Second closing ECO on the routed skew layout
# The skew stages' clock changes and hold cells took setup from -0.6 to -22.0 ps and hold to -8.9 ps
# (SS) and -8.4 ps (FF) on commit bbd5b08's netlist (run repair-c16). A second closing ECO with the
# same settings, from the skew layout's database, extraction and timing lists, repairs them with the
# clock tree held, before the power recovery. Routing only the nets that it changes left 2,232 router
# violations and then diverged to 30,130 (run repair-c18), so it routes every signal wire anew too.
