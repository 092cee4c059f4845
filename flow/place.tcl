# Chebec-RSU global placement

source flow/setup.tcl

read_db $flow_dir/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Relax the data transition limit of the placement's repair where the settings ask for it
# Buffers sized on placement estimates stay through every later repair. The binding limit is applied
# after the clock tree, from the placed cells and the tree.
if {[info exists ::env(PLACE_MAX_TRANSITION)]} {
  set_max_transition $::env(PLACE_MAX_TRANSITION) [current_design]
}
set_routing_layers -signal M2-M7 -clock M2-M7

# Place once without timing to find the flops' neighbourhoods and the pins' best slots
set density 0.55
if {[info exists ::env(PLACE_DENSITY)]} { set density $::env(PLACE_DENSITY) }
global_placement -skip_io -density $density
source flow/pins.tcl

# Stitch the chains by location
source flow/scan_stitch.tcl

# Place again, timing driven, with the chains and the scan_en tree in. Go on from the first
# placement and leave registers where the wires put them, because spreading registers along
# the late paths scatters each bank's flops over the whole die.
# The settings may keep the placer's own buffering and sizing out of the netlist, so that the
# repairs after placement alone size it, may have sizing give slack beyond the target back for
# area, and may spread cells out of crowded routing.
set placement_args {}
if {[info exists ::env(SPEND_SLACK)]} {
  set_opt_config -spend_slack $::env(SPEND_SLACK)
}
if {[info exists ::env(PLACE_ROUTABILITY)]} {
  lappend placement_args -routability_driven
}
if {[info exists ::env(PLACE_KEEP_RESIZE)]} {
  lappend placement_args -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)
}
global_placement -timing_driven -incremental -skip_register_spreading -density $density {*}$placement_args

# Give every input and output port a buffer of its own, so that no port drives or sees logic directly
buffer_ports

# Repair slew and load, then legalize; repeat once for nets that legalizing stretched
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Stop on a supply that does not reach every cell and macro pin
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

# Stop on a macro outside the core or off the placement grid
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "placement: macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    error "placement: macro [$inst getName] is not fixed in place"
  }
}

# Report placed timing at the slow corner with estimated parasitics
estimate_parasitics -placement
set reports $flow_dir/place_reports
file mkdir $reports
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_wns > $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
puts "placement: [exec cat $reports/worst_slack.rpt]"
puts "placement: [exec cat $reports/tns.rpt]"

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
puts "placement: written $flow_dir/3_place.odb, 3_place.def and 3_place.v"
