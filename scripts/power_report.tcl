# Power of one activity window on the final layout

foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "power: $name is not set"
    exit 1
  }
}
foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_SAIF} {
  if {![file exists $::env($name)]} {
    puts "power: missing $::env($name)"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the typical corner of every flavour in use
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# Price the window's activity
puts "power: activity from $::env(POWER_SAIF)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set report [open $::env(POWER_OUT) w]
puts $report "activity $::env(POWER_SAIF)"
close $report
report_activity_annotation >> $::env(POWER_OUT)
report_power >> $::env(POWER_OUT)
puts "power: report in $::env(POWER_OUT)"
