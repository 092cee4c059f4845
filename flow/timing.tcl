# Timing of a routed layout at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set tag [string toupper $corner]
set stem $::env(REPORT_STEM)

# Load one corner
# Each corner has a session of its own, because with several loaded the port delays take a
# reference register chosen across all of them.
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the worst paths
proc worst_slack {delay} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] { get_property $path slack }]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
puts "timing: $::env(MODE) $corner setup slack [worst_slack max] ps, hold slack [worst_slack min] ps"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_limits.rpt

# List the worst endpoints
# One line per endpoint, so that two timers can be compared endpoint by endpoint.
foreach delay {max min} {
  set out [open ${stem}_${delay}_ends.txt w]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
}
