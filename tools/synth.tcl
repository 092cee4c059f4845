# Chebec-RSU synthesis

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
puts "synthesis: $threads threads, results in $out_dir"

# Read the slow corner, LVT first so that it sets the units and gives the flops
foreach vt {L SL} {
  set flavour [dict get {L LVT SL SLVT} $vt]
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_64x256.lef

# Bar cells that crowd the tracks, plus the flop that has no scan twin
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
# Keep every register, clock gate and latch in LVT, so that scan swaps stay within one flavour.
set_dont_use {DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written, so that the RTL check pairs every flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {[info exists ::env(RESTORE_OUTSTANDING)] && $::env(RESTORE_OUTSTANDING) ne ""} {
  lappend parameters -parameter RESTORE_OUTSTANDING=$::env(RESTORE_OUTSTANDING)
}
read_rtl -top chebec_rsu {*}$parameters {*}$::env(RTL_FILES)

# Gate clocks with the kit's integrated gate
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
write_hints $out_dir/hints
