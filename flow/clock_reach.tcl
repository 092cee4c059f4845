# Clock sinks beyond reach
#
# A clock gate or a small subtree whose registers spread across a bank can drive a wire of 100 um or
# more, and the transition at its far registers then passes the clock limit. Each clock net whose
# register clock pins lie further from the driver than the reach gets a buffer beside those pins,
# which drives them. Only the new buffers are placed and only the changed nets are routed again.

foreach name {REACH_IN_DB REACH_STEM REACH_LABEL CLOCK_SINK_REACH FUNC_SDC} {
  if {![info exists ::env($name)]} { error "reach: $name is not set" }
}
set label $::env(REACH_LABEL)
set stem $::env(REACH_STEM)
set reach $::env(CLOCK_SINK_REACH)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Load the routed layout at SS
read_db $::env(REACH_IN_DB)
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route as the routing stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set adjustments {0.3 0.2 0.1}
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} { set adjustments [split $::env(ROUTE_LAYER_ADJUSTMENTS) ,] }
lassign $adjustments adjust_m2 adjust_m3_m4 adjust_m5_m7
set_global_routing_layer_adjustment M2 $adjust_m2
set_global_routing_layer_adjustment M3-M4 $adjust_m3_m4
set_global_routing_layer_adjustment M5-M7 $adjust_m5_m7
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
remove_fillers
global_route -start_incremental

# Find the register clock pins beyond reach
proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![is_register [[$iterm getInst] getMaster]]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $reach} { lappend far [list $iterm $x $y $distance] }
  }
  if {[llength $far]} { lappend far_nets [list $net $driver_x $driver_y $far] }
}
puts "$label: [llength $far_nets] clock nets with register clock pins beyond $reach um"

# Buffer each group of far pins from beside them
# Earlier stages hold the clock nets against repair, so each is freed for its buffers and held again.
# Far pins within a third of the reach of a group's first pin share its buffer. A buffer halfway to
# the driver would land on the macros between them, which the legalizer moved it 30 um off.
set buffer_cell BUFx4f_ASAP7_75t_L
set group_reach [expr {$reach / 3.0 * $dbu}]
set changed_nets [dict create]
set added {}
foreach item $far_nets {
  lassign $item net driver_x driver_y far
  set groups {}
  foreach sink [lsort -real -decreasing -index 3 $far] {
    lassign $sink iterm x y distance
    puts [format "$label: %s on %s lies %.1f um from the driver" [$iterm getName] [$net getName] $distance]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
        lset groups $index [concat [lindex $groups $index] [list $sink]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $sink] }
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  dict set changed_nets [$net getName] 1
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y distance
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [$iterm getName]
    }
    set x [expr {$sum_x / [llength $group] / double($dbu)}]
    set y [expr {$sum_y / [llength $group] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clock_reach -net_name clock_reach_net]
    set inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
      set new_net [$iterm getNet]
      if {$new_net eq "NULL" || [$new_net isSpecial] || $new_net eq $net} continue
      $new_net setSigType CLOCK
      $new_net setDoNotTouch $held
      dict set changed_nets [$new_net getName] 1
    }
    lappend added $inst
    puts [format "$label: %s placed at %.2f %.2f drives %d pins" [$inst getName] $x $y [llength $pins]]
  }
  $net setDoNotTouch $held
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Route the changed nets again
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$label: [dict size $changed_nets] nets to route again"
global_route -end_incremental
proc route_violations {block} {
  set markers [$block findMarkerCategory DRC]
  expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}
}
detailed_route -output_drc ${stem}_route_drc.rpt -verbose 1
set route_violations [route_violations $block]
puts "$label: $route_violations router violations"
for {set call 2} {$call <= 6 && $route_violations > 0} {incr call} {
  detailed_route -output_drc ${stem}_route_drc.rpt -verbose 1
  set route_violations [route_violations $block]
  puts "$label: $route_violations router violations after call $call"
}

# Fill the rows again
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
global_connect
check_placement

# Save the layout
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd ${stem}_pg.v
puts "$label: written $stem.odb and $stem.def"
if {$route_violations > 0} {
  error "$label: the router left $route_violations violations"
}
