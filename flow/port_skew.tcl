# Port register skew ECO on a routed layout
#
# The specification holds every port register within 30 ps of the mean clock arrival at every corner.
# The tree is balanced on estimated wires, and routing moves whole subtrees by 10 to 15 ps, so the
# routed layout is timed on its extracted wires at SS and FF and mended a subtree at a time, from the
# root down, wherever its port registers all lie on one side of the mean and one lies beyond the
# trigger:
# - the subtree's root cell is sized, down for an early subtree and up for a late one, and
# - a late subtree that sizing leaves beyond the trigger is hung on a nearer clock buffer's net of the
#   same clock gate, which the edge reaches sooner. No subtree passes a clock gate.
# A change is kept where it brings the subtree nearer the aim, leaves the port registers as a whole
# nearer it, and leaves no port register further out than before. Only the changed cells are legalized
# and only the changed nets are routed again; the extracted layout is judged by sign-off.

foreach name {SKEW_IN_DB SKEW_IN_SPEF SKEW_STEM SKEW_LABEL SKEW_AIM FUNC_SDC} {
  if {![info exists ::env($name)]} { error "skew: $name is not set" }
}
set label $::env(SKEW_LABEL)
set aim $::env(SKEW_AIM)
set trigger $aim
if {[info exists ::env(SKEW_TRIGGER)]} { set trigger $::env(SKEW_TRIGGER) }
set stem $::env(SKEW_STEM)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Load the routed layout at both corners, on its extracted wires
read_db $::env(SKEW_IN_DB)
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
foreach corner {ss ff} { read_spef -corner $corner $::env(SKEW_IN_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {ss ff}

# Route as the routing stage does, with room made for the sized cells
# The layers, reserves and supply connections are set again, since a database may not keep them.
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

# Clock arrival at a pin, midway between early and late, as the port budgets count it
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return {} }
  expr {($early + $late) / 2.0}
}

# The port registers of the core clock: those that a functional or scan port reaches or is reached by
set registers [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set registers [get_full_name [$pin instance]] [get_full_name $pin]
}
set inputs [get_ports {trv_* cmd_* mem_* scan_in*} -filter "direction == input"]
set outputs [get_ports {trv_* cmd_* mem_* scan_out*} -filter "direction == output"]
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} { dict set port_registers $name [dict get $registers $name] }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} { dict set port_registers $name [dict get $registers $name] }
}
puts "$label: [dict size $port_registers] port registers of [dict size $registers] registers on clk"

# Gaps of the port registers from the mean, at each corner
proc gaps {} {
  global port_registers corners
  set result [dict create]
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    dict for {name pin} $port_registers {
      dict set result $name $corner [expr {[arrival $pin $corner] - $mean}]
    }
  }
  return $result
}
proc extremes {gaps names} {
  global corners
  set result [dict create]
  foreach corner $corners {
    set values [lmap name $names { dict get $gaps $name $corner }]
    dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}
proc summary {gaps} {
  global corners aim port_registers
  set text {}
  foreach corner $corners {
    lassign [dict get [extremes $gaps [dict keys $port_registers]] $corner] low high
    set outside 0
    dict for {name values} $gaps { if {abs([dict get $values $corner]) > $aim} { incr outside } }
    lappend text [format "%s %.1f to %.1f ps, %d outside %.0f ps" $corner $low $high $outside $aim]
  }
  join $text "; "
}

# The clock tree above each port register: its clock input pins, leaf first
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}
proc path_up {register} {
  set inst [[ord::get_db_block] findInst $register]
  set iterm [clock_input $inst]
  set path {}
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path [$inst getName]
    set iterm [clock_input $inst]
  }
  return $path
}
set below [dict create]
dict for {name pin} $port_registers {
  foreach node [path_up $name] { dict lappend below $node $name }
}

set start [gaps]
puts "$label: start, [summary $start]"

# Hold slack at FF of the endpoints near the margin, before any change
set hold_margin 8.0
if {[info exists ::env(SKEW_HOLD_MARGIN)]} { set hold_margin $::env(SKEW_HOLD_MARGIN) }
proc hold_ends {limit} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $limit -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
  }
  return $ends
}
set hold_start [hold_ends [expr {$hold_margin + 40.0}]]
puts "$label: [dict size $hold_start] endpoints within [expr {$hold_margin + 40.0}] ps of hold at FF at the start"

# Size the clock tree's cells
# A cell's size sets how fast it drives its subtree, and its nets stay as routed, so the timer reads the
# change on the extracted wires. Subtrees are taken from the root down. Where all of a subtree's port
# registers lie on one side of the mean and one lies outside the aim at either corner, its root cell
# is sized down one step at a time if they are early, or up if they are late, until they all lie
# within the aim at both corners. A size is kept only if it leaves fewer port registers outside the
# aim and no register further out than before; otherwise the cell goes back to its size.
proc family {master} {
  foreach pattern {{^BUFx[0-9]+f?_ASAP7_75t_L$} {^ICGx[0-9p]+(DC)?_ASAP7_75t_L$}} {
    if {[regexp $pattern $master]} { return [string range $master 0 2] }
  }
  return ""
}
set sizes(BUF) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sizes(ICG) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
foreach kind {BUF ICG} {
  foreach master $sizes($kind) {
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "skew: no cell $master" }
  }
}
proc outside {gaps} {
  global aim
  set count 0
  set worst 0.0
  set excess 0.0
  dict for {name values} $gaps {
    foreach value [dict values $values] {
      if {abs($value) > $aim} {
        incr count
        set excess [expr {$excess + abs($value) - $aim}]
      }
      if {abs($value) > $worst} { set worst [expr {abs($value)}] }
    }
  }
  list $count $worst $excess
}
# How far a subtree's port registers lie outside the aim, at the worse corner
proc subtree_excess {gaps names} {
  global aim corners
  set range [extremes $gaps $names]
  set excess 0.0
  foreach corner $corners {
    lassign [dict get $range $corner] low high
    set excess [expr {max($excess, -$aim - $low, $high - $aim)}]
  }
  return $excess
}
proc side {gaps names} {
  global aim trigger corners
  set range [extremes $gaps $names]
  set early 0
  set late 0
  foreach corner $corners {
    lassign [dict get $range $corner] low high
    if {$low < -$trigger} { set early 1 }
    if {$high > $trigger} { set late 1 }
    if {$high - $low > 2 * $aim - 4} { return "" }
  }
  foreach corner $corners {
    lassign [dict get $range $corner] low high
    if {$early && !$late && $high < 0} { return early }
    if {$late && !$early && $low > 0} { return late }
  }
  return ""
}
set nodes [dict keys $below]
set depth [dict create]
foreach node $nodes {
  dict set depth $node [arrival [get_full_name [get_pins [[clock_input [$block findInst $node]] getName]]] ss]
}
set nodes [lsort -command [list apply {{depth a b} {
  set x [dict get $depth $a]
  set y [dict get $depth $b]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
}} $depth] $nodes]

# The clock buffers and gates above a cell, nearest first, and the nearest clock gate at or above it,
# which a subtree keeps when it is hung elsewhere
proc ancestors {inst} {
  set result {}
  set iterm [clock_input $inst]
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend result $inst
    set iterm [clock_input $inst]
  }
  return $result
}
proc gate_domain {inst} {
  foreach cell [concat [list $inst] [ancestors $inst]] {
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
  }
  return ""
}
set rehang_reach 25.0
if {[info exists ::env(SKEW_REHANG_REACH)]} { set rehang_reach $::env(SKEW_REHANG_REACH) }

set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed_nets [dict create]
set kept 0
set log [open ${stem}_changes.rpt w]
set current $start
# Two passes, since each change moves the mean a little
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach node $nodes {
    # The macro branch and the delays ahead of the register tree keep the macros' offset: never touched
    if {[string match macro_clock_* $node]} continue
    set names [dict get $below $node]
    set want [side $current $names]
    if {$want eq ""} continue
    set inst [$block findInst $node]
    set original [[$inst getMaster] getName]
    set kind [family $original]
    if {$kind eq ""} continue
    set index [lsearch -exact $sizes($kind) $original]
    if {$index < 0} continue
    lassign [outside $current] count_before worst_before excess_before
    set own_before [subtree_excess $current $names]
    set range_before [extremes $current $names]
    set step [expr {$want eq "early" ? -1 : 1}]
    set best ""
    set best_excess $excess_before
    for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $sizes($kind)]} {incr i $step} {
      set master [lindex $sizes($kind) $i]
      $inst swapMaster [[ord::get_db] findMaster $master]
      set trial [gaps]
      lassign [outside $trial] count worst excess
      set own [subtree_excess $trial $names]
      set range [extremes $trial $names]
      set text [format "%s %s %s -> %s: ss %.1f..%.1f -> %.1f..%.1f, ff %.1f..%.1f -> %.1f..%.1f, %d -> %d outside, worst %.1f -> %.1f, excess %.1f -> %.1f" \
        $node $want $original $master {*}[dict get $range_before ss] {*}[dict get $range ss] \
        {*}[dict get $range_before ff] {*}[dict get $range ff] $count_before $count $worst_before $worst $excess_before $excess]
      puts $log "tried $text"
      if {$own < $own_before - 1.0 && $excess < $best_excess - 0.5 && $worst <= $worst_before + 0.05} {
        set best [list $master $trial $text]
        set best_excess $excess
      }
      if {$own <= 0.0} break
    }
    if {$best eq ""} {
      $inst swapMaster [[ord::get_db] findMaster $original]
    } else {
      lassign $best master current text
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts $log "kept $text"
      puts "$label: kept $text"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
      }
      incr kept
    }

    # A late subtree that sizing leaves outside the aim is hung on a nearer net of its own clock gate
    if {$want ne "late" || [side $current $names] ne "late"} continue
    set input [clock_input $inst]
    set old_net [$input getNet]
    set driver [[$old_net getFirstOutput] getInst]
    set domain [gate_domain $driver]
    set input_arrival [arrival [get_full_name [get_pins [$input getName]]] ss]
    lassign [$inst getLocation] x y
    set candidates {}
    foreach other $nodes {
      set other_inst [$block findInst $other]
      if {$other_inst eq $driver || $other_inst eq $inst} continue
      if {![string match BUF* [[$other_inst getMaster] getName]]} continue
      lassign [$other_inst getLocation] ox oy
      set span [expr {hypot($ox - $x, $oy - $y) / $dbu}]
      if {$span > $rehang_reach} continue
      if {[gate_domain $other_inst] ne $domain} continue
      if {[lsearch -exact [ancestors $other_inst] $inst] >= 0} continue
      # Only a net that the edge reaches sooner than the subtree's own input
      set other_out [get_full_name [get_pins [[$other_inst findITerm Y] getName]]]
      if {[arrival $other_out ss] > $input_arrival - 5.0} continue
      lappend candidates [list $span $other_inst]
    }
    lassign [outside $current] count_before worst_before excess_before
    set own_before [subtree_excess $current $names]
    set range_before [extremes $current $names]
    set best ""
    set best_excess $excess_before
    $old_net setDoNotTouch 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate span other_inst
      set new_net [[$other_inst findITerm Y] getNet]
      $new_net setDoNotTouch 0
      $input disconnect
      $input connect $new_net
      set trial [gaps]
      lassign [outside $trial] count worst excess
      set own [subtree_excess $trial $names]
      set range [extremes $trial $names]
      set text [format "%s late, hung from %s on %s (%.1f um): ss %.1f..%.1f -> %.1f..%.1f, ff %.1f..%.1f -> %.1f..%.1f, %d -> %d outside, worst %.1f -> %.1f, excess %.1f -> %.1f" \
        $node [$driver getName] [$other_inst getName] $span {*}[dict get $range_before ss] {*}[dict get $range ss] \
        {*}[dict get $range_before ff] {*}[dict get $range ff] $count_before $count $worst_before $worst $excess_before $excess]
      puts $log "tried $text"
      if {$own < $own_before - 1.0 && $excess < $best_excess - 0.5 && $worst <= $worst_before + 0.05} {
        set best [list $new_net $trial $text]
        set best_excess $excess
      }
      $input disconnect
      $input connect $old_net
    }
    if {$best eq ""} continue
    lassign $best new_net current text
    $input disconnect
    $input connect $new_net
    puts $log "kept $text"
    puts "$label: kept $text"
    dict set changed_nets [$old_net getName] 1
    dict set changed_nets [$new_net getName] 1
    incr kept
  }
}
close $log
set end [gaps]
puts "$label: $kept clock cells sized or hung elsewhere; before routing: [summary $end]"

# Mend hold where the changes took it under the margin
# A subtree moved earlier takes hold slack from the paths that leave it, most of them scan shift paths
# to neighbouring registers of other subtrees, and one moved later from the paths into it. Each
# register endpoint whose hold slack at FF the changes took under the margin takes a delay cell at
# its pin, as the closing ECO mends hold, until it is over the margin, up to three cells. An endpoint
# that was under the margin before is left as it was, and so is an output port. SKEW_MEND_HOLD=0 leaves
# this out, for a closing ECO that comes after the stage and repairs hold itself; no revision's flow
# sets it, and the skew rounds of run repair-c9 did (runs/repair_round.rst).
set delay_cell HB1xp67_ASAP7_75t_L
set delayed 0
set hold_rounds 3
if {[info exists ::env(SKEW_MEND_HOLD)] && !$::env(SKEW_MEND_HOLD)} {
  set hold_rounds 0
  puts "$label: hold is left to the closing ECO"
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set count 0
  dict for {name slack} [hold_ends $hold_margin] {
    if {[dict exists $hold_start $name] && [dict get $hold_start $name] < $hold_margin} continue
    if {[llength [get_ports -quiet $name]]} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name port_skew_hold -net_name port_skew_hold_net
    incr count
  }
  incr delayed $count
  puts "$label: hold round $round, $count endpoints delayed"
  if {!$count} break
}
set left {}
dict for {name slack} [hold_ends $hold_margin] {
  if {[dict exists $hold_start $name] && [dict get $hold_start $name] < $hold_margin} continue
  lappend left [format "%s %.1f" $name $slack]
}
puts "$label: $delayed delay cells for hold; [llength $left] endpoints left under $hold_margin ps that were over it"
foreach item $left { puts "$label: hold left $item" }

# Legalize the sized cells alone
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach name [dict keys $movable] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
}
puts "$label: [dict size $movable] cells sized"

# Route the changed nets again
# Their wires are taken up, and the router draws them anew among the others.
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$label: [dict size $changed_nets] nets to route again"
global_route -end_incremental
# A route that stops with violations left is called again, up to five more times, and each call goes
# on from the wires that the last one left, as the router advises. On the derivative's layout of
# commit 20e90a8 the first call left 43 violations; the second, from its wires, left 0 (run
# repair-c14), where taking up the wires of the nets in violations first had led to 8,389 after six
# calls (runs/repair_round.rst).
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
