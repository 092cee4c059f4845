# Clock arrival and transition at every register and macro clock pin

foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_OUT CLOCK_CORNER} {
  if {![info exists ::env($name)] || ($name in {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} && ![file exists $::env($name)])} {
    puts "clock: $name is not set or names no file"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Read the corner's libraries of every flavour in use
set corner [string toupper $::env(CLOCK_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

# Write one line for each clock pin and corner
set report [open $::env(CLOCK_OUT) w]
puts $report "# corner kind clock pin arrival_ps transition_ps"
set register_pins [all_registers -clock_pins]
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram7_64x256" *] -filter "name == clk"]
puts "clock: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
foreach kind {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    set clock_names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {$clock_names eq ""} {
      set clock_names none
    }
    set arrival [get_property $pin arrival_max_rise]
    set transition [get_property $pin slew_max_rise]
    puts $report "$::env(CLOCK_CORNER) $kind [join $clock_names ,] [get_full_name $pin] $arrival $transition"
  }
}
close $report
puts "clock: report in $::env(CLOCK_OUT)"
