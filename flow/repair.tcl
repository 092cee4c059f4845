# Repair after the clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the design with its tree at both corners
read_db $flow_dir/4_cts.odb
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach flavour {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Free the delay cells for hold repair
# Each holds more delay than a buffer of its size, so fewer cells go in.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Time the shift paths too
# The functional constraints hold scan_en low, which leaves the scan inputs untimed and without hold
# repair. Free it, but keep its own paths out, since sign-off holds it constant in every mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source flow/slew.tcl

set block [ord::get_db_block]
set reports $flow_dir/repair_reports
file mkdir $reports
estimate_parasitics -placement

# Set the margins
# B0 reads hold with 10 ps of uncertainty and data transition at 110 ps, and may change only 3% of the
# cells. Keeping 28% of each slew limit (108 ps of 150) and 10 ps of hold slack in hand here leaves it
# only the paths that routing moves. Of the hold margin, 5 ps is B0's and 5 ps covers the routed wires.
set slew_margin 28
set cap_margin 10
set setup_margin 15
set hold_margin 10
if {[info exists ::env(SLEW_MARGIN)]} { set slew_margin $::env(SLEW_MARGIN) }
if {[info exists ::env(HOLD_SLACK_MARGIN)]} { set hold_margin $::env(HOLD_SLACK_MARGIN) }
puts "repair: slew margin $slew_margin%, hold margin $hold_margin ps, setup margin $setup_margin ps"
if {[info exists ::env(SPEND_SLACK)]} {
  set_opt_config -spend_slack $::env(SPEND_SLACK)
}

# Take out the placement's slew buffers where the settings ask for it
# Each repair adds buffers to those already in, so a net that placement split for its estimated
# wire can end as a chain of buffers on a short wire. Taken out, the net is buffered once from the
# placed cells and the tree.
if {[info exists ::env(STRIP_PLACEMENT_BUFFERS)]} {
  set placement_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(load_slew|rebuffer)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend placement_buffers [$inst getName]
    }
  }
  puts "repair: [llength $placement_buffers] placement buffers taken out"
  if {[llength $placement_buffers]} { remove_buffers [get_cells $placement_buffers] }
}

# Repair slew, load and fanout
relax_transition $slew_margin $cap_margin

# Repair setup
# Every port keeps the buffer that placement gave it. A run in which setup repair was free to take
# buffers out lost those of two ports and failed sign-off's port buffer check, and one that took out
# no buffer at all ended 4,000 cells larger, so only the port buffers are held.
source flow/ports.tcl
puts "repair: [hold_port_buffers 1] port buffers held in setup repair"
repair_timing -setup -setup_margin $setup_margin
restore_transition $slew_margin $cap_margin $setup_margin
hold_port_buffers 0

# Repair hold at both corners
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
set known [dict create]
foreach name $before { dict set known $name 1 }
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} { lappend hold_cells $inst }
}

# Repair slew again where the settings ask for it, then hold on what that sped up
# Delay cells on the wide buses slow their nets' edges, which a 110 ps limit does not leave room for.
if {[info exists ::env(SLEW_AFTER_HOLD)]} {
  repair_slew $slew_margin $cap_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Put back any port buffer that the repairs rebuilt away
keep_port_buffers repair

# Legalize
detailed_placement
check_placement

# Count cells, hold cells and threshold flavours
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set hold_area 0.0
foreach inst $hold_cells {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight]}]
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "repair: %d cells, %.0f um2" $cells [expr {$cell_area / $dbu2}]]
puts [format "repair: %d hold cells, %.1f um2, %.1f%% of cell area" [llength $hold_cells] \
  [expr {$hold_area / $dbu2}] [expr {100.0 * $hold_area / $cell_area}]]
puts [format "repair: %d SLVT cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Report timing
proc worst_slack {delay corner} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach corner {ss ff} {
  puts "repair: $corner worst setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/hold_paths.rpt

# Save
write_db $flow_dir/4_repair.odb
write_def $flow_dir/4_repair.def
puts "repair: written $flow_dir/4_repair.odb and 4_repair.def"
