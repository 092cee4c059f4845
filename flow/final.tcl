# Final views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the routed design at both corners
read_db $flow_dir/5_route.odb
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

set block [ord::get_db_block]
set reports $flow_dir/final_reports
file mkdir $reports
set stem $flow_dir/6_final

# Write the layout and netlist
# The database and DEF go out ahead of extraction, which drops the router's patches.
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd ${stem}_pg.v

# Extract parasitics
# ASAP7 has one set of rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

# Report timing at both corners
proc worst_slack {delay corner} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach corner {ss ff} {
  puts "final: $corner setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/hold_paths_$corner.rpt
}
report_tns -max
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Count cells and threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area
