# B0 exposure of an A0 layout

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set database $::env(B0_EXPOSURE_DB)
set name [file rootname [file tail $database]]

# Load an A0 design of any stage at both corners
read_db $database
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
set block [ord::get_db_block]

# Tell whether the clock tree stands
# Before the tree the register clock pins hang on the clock port or on gates, after it on buffers.
set built 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set built 1
    break
  }
}
set ::clock_tree_built $built
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Time the shift paths too
# The functional constraints hold scan_en low, which leaves the scan inputs untimed and without hold
# repair. Free it, but keep its own paths out, since sign-off holds it constant in every mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Take parasitics as far as the stage goes
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set stage "detailed routes"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $flow_dir/b0_exposure_$name.spef
  write_spef $spef
  read_spef $spef
} elseif {[$block getGCellGrid] ne "NULL"} {
  set stage "global routes"
  estimate_parasitics -global_routing
} else {
  set stage "placement"
  estimate_parasitics -placement
}
puts "b0_exposure: $name, clock tree [expr {$built ? "built" : "ideal"}], wires from $stage"

# Count the standard cells
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
set budget [expr {int(0.03 * $cells)}]

# Find the hold ends that B0 fails
# B0 raises the hold uncertainty from 5 to 10 ps, so every end under 5 ps of A0 slack at the fast corner
# needs at least one cell. Ends within 5 ps more are listed too, as margin for the ECO's own routing.
set b0_hold_step 5.0
set margin 5.0
set hold_limit [expr {$b0_hold_step + $margin}]
set hold_ends [dict create]
set hold_cells [dict create]
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $hold_limit] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  dict set hold_ends [get_full_name $pin] $slack
  if {$slack < $b0_hold_step} { dict set hold_cells [get_full_name $pin] 1 }
}

# Find the nets that B0's transition limit fails
# A0 allows 150 ps on data nets and B0 110 ps, so each such net needs its driver sized or buffered.
set slew_drivers [dict create]
set slew_pins 0
set clock_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set clock_pins [get_full_name $pin] 1 }
}
foreach pin [concat [get_pins -hierarchical *] [get_ports -filter "direction == output" *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 110.0 || $slew > 150.0} continue
  if {[dict exists $clock_pins [get_full_name $pin]]} continue
  incr slew_pins
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set slew_drivers [get_full_name [$driver instance]] 1
  }
}

# Report
set histogram [dict create]
dict for {pin slack} $hold_ends {
  set bin [expr {int(floor($slack / 5.0)) * 5}]
  dict incr histogram $bin
}
set report [open $flow_dir/b0_exposure_$name.rpt w]
foreach channel [list stdout $report] {
  puts $channel "B0 exposure of $name ($stage)"
  puts $channel [format "  standard cells              %7d" $cells]
  puts $channel [format "  B0 budget, 3%% of them       %7d" $budget]
  puts $channel [format "  hold ends under %4.1f ps     %7d (B0 fails them)" $b0_hold_step [dict size $hold_cells]]
  puts $channel [format "  hold ends under %4.1f ps     %7d (with margin)" $hold_limit [dict size $hold_ends]]
  puts $channel [format "  pins at 110 to 150 ps       %7d" $slew_pins]
  puts $channel [format "  their driver cells          %7d" [dict size $slew_drivers]]
  set touched [expr {[dict size $hold_cells] + [dict size $slew_drivers]}]
  puts $channel [format "  cells B0 would touch        %7d (%.2f%% of cells)" $touched [expr {100.0 * $touched / max($cells, 1)}]]
  puts $channel "  hold slack at ff, by 5 ps bin:"
  foreach bin [lsort -integer [dict keys $histogram]] {
    puts $channel [format "    %4d to %4d ps  %7d" $bin [expr {$bin + 5}] [dict get $histogram $bin]]
  }
  puts $channel [expr {$touched <= $budget ? "b0_exposure: within the budget" : "b0_exposure: over the budget"}]
}
close $report
