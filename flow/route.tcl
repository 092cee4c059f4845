# Routing

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the design at both corners
# The global stage starts from the repaired design, detailed routing from the global routes.
set global_stage [expr {[info exists ::env(ROUTE_STAGE)] && $::env(ROUTE_STAGE) eq "global"}]
read_db [expr {$global_stage ? "$flow_dir/4_repair.odb" : "$flow_dir/5_1_grt.odb"}]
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
source flow/chains.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc worst_slack {delay corner} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# Route globally
if {$global_stage} {
  set reports $flow_dir/global_route_reports
  file mkdir $reports

  # Reserve room on the lower layers
  # M2 carries pin access to the cells, and M3 and M4 crowd at the macro pin faces and through the row
  # gaps, so these keep more in hand for detailed routing than the layers over the macros.
  # The settings may reserve less, where detailed routing has shown room to spare.
  set adjustments {0.3 0.2 0.1}
  if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} { set adjustments [split $::env(ROUTE_LAYER_ADJUSTMENTS) ,] }
  lassign $adjustments adjust_m2 adjust_m3_m4 adjust_m5_m7
  set_global_routing_layer_adjustment M2 $adjust_m2
  set_global_routing_layer_adjustment M3-M4 $adjust_m3_m4
  set_global_routing_layer_adjustment M5-M7 $adjust_m5_m7
  global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
  foreach corner {ss ff} {
    puts "route: $corner on global routes, setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  }

  # Repair on the global routes, with the slew and hold margins of the repair stage
  set slew_margin 28
  set cap_margin 10
  set setup_margin 10
  set hold_margin 10
  if {[info exists ::env(SLEW_MARGIN)]} { set slew_margin $::env(SLEW_MARGIN) }
  if {[info exists ::env(ROUTE_SLEW_MARGIN)]} { set slew_margin $::env(ROUTE_SLEW_MARGIN) }
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} { set hold_margin $::env(HOLD_SLACK_MARGIN) }
  if {[info exists ::env(ROUTE_SPEND_SLACK)]} {
    set_opt_config -spend_slack $::env(ROUTE_SPEND_SLACK)
  }
  global_route -start_incremental
  relax_transition $slew_margin $cap_margin
  # As in the repair stage, setup repair leaves the port buffers alone
  source flow/ports.tcl
  puts "route: [hold_port_buffers 1] port buffers held in setup repair"
  repair_timing -setup -setup_margin $setup_margin
  restore_transition $slew_margin $cap_margin $setup_margin
  puts "route: after setup repair, ss setup slack [worst_slack max ss] ps, ff hold slack [worst_slack min ff] ps"
  hold_port_buffers 0
  collapse_buffer_chains route
  repair_timing -hold -hold_margin $hold_margin
  puts "route: after hold repair, ss setup slack [worst_slack max ss] ps, ff hold slack [worst_slack min ff] ps"
  # Where the settings repair slew after hold, setup is repaired again before the second hold repair:
  # on the derivative's layout of commit bbd5b08 that slew repair took setup from +21.0 to -118.9 ps,
  # with buffer chains on the tracker's clock gate enable, and a setup repair after it brought +12.5.
  if {[info exists ::env(SLEW_AFTER_HOLD)]} {
    collapse_buffer_chains route
    repair_slew $slew_margin $cap_margin
    puts "route: after slew repair, ss setup slack [worst_slack max ss] ps, ff hold slack [worst_slack min ff] ps"
    hold_port_buffers 1
    repair_timing -setup -setup_margin $setup_margin
    hold_port_buffers 0
    collapse_buffer_chains route
    repair_timing -hold -hold_margin $hold_margin
    puts "route: after setup and hold repair again, ss setup slack [worst_slack max ss] ps, ff hold slack [worst_slack min ff] ps"
  }
  if {[info exists ::env(COLLAPSE_CHAINS)]} {
    puts "route: [llength [chained_buffers $::env(COLLAPSE_CHAINS)]] chained repair buffers left"
  }
  keep_port_buffers route
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  check_placement
  estimate_parasitics -global_routing
  foreach corner {ss ff} {
    puts "route: $corner after repair, setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  }
  report_checks -path_delay max -scenes ss -group_path_count 12 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 8 -fields {slew capacitance fanout} > $reports/hold_ff.rpt
  report_tns -max
  report_tns -min
  report_wire_length -summary -global_route
  report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt

  # Save the global routes
  write_db $flow_dir/5_1_grt.odb
  write_def $flow_dir/5_1_grt.def
  puts "route: written $flow_dir/5_1_grt.odb and 5_1_grt.def"
  exit
}

set reports $flow_dir/route_reports
file mkdir $reports

# Fill the rows
# Fill and decap cells go in ahead of the router, so that it routes clear of the decap cells' metal.
# The placer fills beside each threshold flavour with fill of that flavour, so both are listed.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair antennas
# The kit has no diode cell, so any violation that the router leaves is bridged in metal. Its LEF has
# no antenna rules either, so this loop is not expected to run.
check_antennas -report_file $reports/antenna.rpt
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

# Count what the router left
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "route: $violations router violations, [ant::antenna_violation_count] antenna violations"
report_wire_length -summary -detailed_route

# Save the routed design
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
puts "route: written $flow_dir/5_route.odb and 5_route.def"
