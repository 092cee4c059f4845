# Clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the placed design at both corners
read_db $flow_dir/3_place.odb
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
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/cts_reports
file mkdir $reports

# Latency of the rising clock edge at a pin, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return {} }
  set edge [lindex [[sta::find_clock $clock] waveform] 0]
  list $clock [expr {($early + $late) / 2.0 - $edge}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the coarse clock gates
# They are the only gate cells instantiated by hand, each as the wrapper's u_cell.
set coarse_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {*u_cell} [$inst getName]]} {
    lappend coarse_gates $inst
  }
}
puts "cts: [llength $coarse_gates] coarse clock gates"

# Registers behind a clock net, through gates and buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$out getNet]] }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Move each coarse gate to the centre of its subtree
# The gate then heads a compact subtree, and the tree builder joins it to the trunk above its registers.
foreach gate $coarse_gates {
  set out [$gate findITerm GCLK]
  set sinks [clock_sinks [$out getNet]]
  if {![llength $sinks]} continue
  set x [mean [lmap inst $sinks { lindex [$inst getLocation] 0 }]]
  set y [mean [lmap inst $sinks { lindex [$inst getLocation] 1 }]]
  lassign [$gate getLocation] old_x old_y
  set moved [expr {hypot($x - $old_x, $y - $old_y) / $dbu}]
  puts [format "cts: gate %s, %d sinks, moved %.1f um" [$gate getName] [llength $sinks] $moved]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement

# Take the macro clock pins off the tree
# The macros must see their edge early by their hold time, so the tree builder must not balance them with
# the registers. They are hung on a branch of their own once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    dict lappend macro_pins [$net getName] $iterm
    $iterm disconnect
  }
}
dict for {net iterms} $macro_pins {
  puts "cts: [llength $iterms] macro clock pins taken off $net"
}

# Build the register tree
# Large buffers keep the tree shallow over ASAP7's resistive wires.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  {*}$cts_args
set_propagated_clock [all_clocks]

# Hang the macros on their own branch
# ASAP7's wires are too resistive for one net across the die, so the branch runs as a chain of bank
# buffers from a root beside the source of the net that the pins came off. Each bank buffer sits at the
# centre of its bank's macros and drives the next bank buffer and a leaf buffer at each macro clock pin.
# Delay buffers go ahead of the root and the leaves below.
set root_cell BUFx16f_ASAP7_75t_L
set bank_cell BUFx12_ASAP7_75t_L
set leaf_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
proc microns {x y dbu} { list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] }
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
set macro_roots {}
set macro_leaves [dict create]
dict for {net_name iterms} $macro_pins {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm ne ""} {
    set box [$bterm getBBox]
    set source [microns [$box xCenter] [$box yCenter] $dbu]
  } else {
    lassign [[$net getFirstOutput] getAvgXY] ok x y
    set source [microns $x $y $dbu]
  }

  # Group the pins by bank row, nearest bank first
  set rows [dict create]
  foreach iterm $iterms {
    $iterm connect $net
    lassign [$iterm getAvgXY] ok x y
    dict lappend rows [lindex [[$iterm getInst] getLocation] 1] [list [$iterm getName] [microns $x $y $dbu]]
  }
  set banks {}
  dict for {row pins} $rows {
    set centre [list [mean [lmap pin $pins { lindex $pin 1 0 }]] [mean [lmap pin $pins { lindex $pin 1 1 }]]]
    lappend banks [list [distance $source $centre] $centre $pins]
  }
  set banks [lsort -real -index 0 $banks]

  # Chain the bank buffers from the farthest bank back to the root
  set next {}
  foreach bank [lreverse $banks] {
    lassign $bank span centre pins
    set loads [lmap pin $pins { lindex $pin 0 }]
    if {$next ne ""} { lappend loads $next/A }
    set next [get_full_name [insert_buffer -buffer_cell $bank_cell -load_pins $loads -location $centre \
      -buffer_name macro_clock_bank -net_name macro_clock_bank]]
  }
  set root [insert_buffer -buffer_cell $root_cell -load_pins [list $next/A] -location $source \
    -buffer_name macro_clock_root -net_name macro_clock_root]
  lappend macro_roots [list [get_full_name $root] $source]

  # Give each macro clock pin its own leaf
  foreach bank $banks {
    foreach pin [lindex $bank 2] {
      lassign $pin name location
      set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins [list $name] -location $location \
        -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
      dict set macro_leaves $name [list [get_full_name $leaf] $location]
    }
  }
}
detailed_placement

# Time against the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Balance each coarse gate's subtree against the register mean
# The tree builder joins a gated subtree to the trunk by its gate, and weighs its depth only coarsely,
# so a whole gated subtree can come out later or earlier than the rest. Single registers cannot mend
# that: moved up past their leaf buffers, they load the buffers above and the subtree grows later
# still. Where the registers behind a gate lie more than GATE_WINDOW ps from the mean at both corners,
# on the same side, the gate is taken up one level of the tree, or a delay buffer goes ahead of it, and
# the change is kept only if it brings the subtree nearer the mean. The step runs only where the
# settings give GATE_WINDOW.
proc gate_gaps {gate} {
  set sinks [lsort -unique [clock_sinks [[$gate findITerm GCLK] getNet]]]
  set step [expr {max(1, [llength $sinks] / 48)}]
  set gaps {}
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    set values {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
      set iterm [[lindex $sinks $i] findITerm CLK]
      if {$iterm eq "NULL"} continue
      set latency [lindex [clock_latency [$iterm getName] $corner] 1]
      if {$latency ne ""} { lappend values $latency }
    }
    lappend gaps [expr {[llength $values] ? [mean $values] - $mean : 0.0}]
  }
  return $gaps
}
proc gate_report {gates label} {
  foreach gate $gates {
    lassign [gate_gaps $gate] ss ff
    puts [format "cts: %s, gate %s registers %+.1f ps (ss), %+.1f ps (ff) from the mean" $label [$gate getName] $ss $ff]
  }
}
if {[info exists ::env(GATE_WINDOW)]} {
  set gate_window $::env(GATE_WINDOW)
  gate_report $coarse_gates "tree"
  foreach gate $coarse_gates {
    for {set move 0} {$move < 6} {incr move} {
      lassign [gate_gaps $gate] ss ff
      set worst [expr {abs($ss) > abs($ff) ? $ss : $ff}]
      if {$ss > $gate_window && $ff > $gate_window} {
        # Late: feed the gate from the net ahead of its driver
        set clk [$gate findITerm CLK]
        set net [$clk getNet]
        if {[$net isDoNotTouch]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set upper_inst [$driver getInst]
        if {![string match BUF* [[$upper_inst getMaster] getName]]} break
        set upper [[$upper_inst findITerm A] getNet]
        $clk disconnect
        $clk connect $upper
        estimate_parasitics -placement
        lassign [gate_gaps $gate] new_ss new_ff
        set new_worst [expr {abs($new_ss) > abs($new_ff) ? $new_ss : $new_ff}]
        if {abs($new_worst) >= abs($worst)} {
          $clk disconnect
          $clk connect $net
          estimate_parasitics -placement
          break
        }
        puts [format "cts: gate %s taken up past %s" [$gate getName] [$upper_inst getName]]
        # A buffer that fed the gate alone now drives nothing, and goes
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          puts "cts: [$upper_inst getName] drove the gate alone and is taken out"
          odb::dbInst_destroy $upper_inst
          odb::dbNet_destroy $net
          estimate_parasitics -placement
        }
      } elseif {$ss < -$gate_window && $ff < -$gate_window} {
        # Early: a delay buffer ahead of the gate
        set clk [$gate findITerm CLK]
        set added [insert_buffer -buffer_cell $delay_cell -load_pins [list [$clk getName]] \
          -location [microns {*}[$gate getLocation] $dbu] -buffer_name gate_clock_delay -net_name gate_clock_delay]
        set added [$block findInst [get_full_name $added]]
        estimate_parasitics -placement
        lassign [gate_gaps $gate] new_ss new_ff
        set new_worst [expr {abs($new_ss) > abs($new_ff) ? $new_ss : $new_ff}]
        if {abs($new_worst) >= abs($worst)} {
          set added_net [$clk getNet]
          $clk disconnect
          $clk connect [[$added findITerm A] getNet]
          odb::dbInst_destroy $added
          odb::dbNet_destroy $added_net
          estimate_parasitics -placement
          break
        }
        puts [format "cts: gate %s delayed by %s" [$gate getName] [$added getName]]
      } else {
        break
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  gate_report $coarse_gates "balanced"
}

# How far each macro clock pin runs ahead of the register mean
proc macro_offsets {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  set offsets [dict create]
  foreach pin $pins { dict set offsets $pin [expr {$mean - [lindex [clock_latency $pin $corner] 1]}] }
  return $offsets
}

# Room left at a pin for one more delay buffer, the least over both corners
proc macro_room {offsets steps pin target} {
  tcl::mathfunc::min {*}[lmap corner {ss ff} {
    expr {[dict get $offsets $corner $pin] - [dict get $steps $corner] - $target}
  }]
}

# Delay the register tree where a macro arrives too late
# The bank chain reaches the southern banks last, and routing moved those pins up to 14 ps later than
# placement foretold, so their macros came out 42 to 47 ps ahead at FF. Delay buffers between the clock
# source and the register tree's roots move every register later alike, until each macro pin is at least
# the aim plus that routing allowance ahead at both corners.
set macro_early 55.0
set routing_allowance 10.0
set macro_aim [expr {$macro_early + $routing_allowance}]
dict for {net_name iterms} $macro_pins {
  set net [$block findNet $net_name]
  set tree_roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match macro_clock_* [[$iterm getInst] getName]]} {
      lappend tree_roots [$iterm getName]
    }
  }
  set pins [dict keys $macro_leaves]
  for {set added 0} {$added < 12} {incr added} {
    set late 0
    foreach corner {ss ff} {
      set least [tcl::mathfunc::min {*}[dict values [macro_offsets $pins $corner]]]
      if {$least < $macro_aim} { set late 1 }
    }
    if {!$late} break
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $tree_roots -location $source \
      -buffer_name macro_clock_tree_delay -net_name macro_clock_tree_delay]
    set tree_roots [list [get_full_name $delay]/A]
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $added delay buffers ahead of the register tree of $net_name"
}

# Delay the macro branch down to its offset
# Every macro clock pin is aimed at the register mean less the macros' 50 ps hold time, 5 ps and the
# routing allowance, at both corners. The fast corner was planned to bind, but the small delay cells slow down more than the register
# tree at the slow one. Every macro input path pays for the offset in setup. The root takes the delay
# that all pins share, then each leaf takes its own.
set macro_clock_pins [dict keys $macro_leaves]
if {[llength $macro_clock_pins]} {
  set steps [dict create ss 8.0 ff 5.0]
  for {set added 0} {$added < 40} {incr added} {
    set offsets [dict create]
    foreach corner {ss ff} {
      dict set offsets $corner [macro_offsets $macro_clock_pins $corner]
      set latest($corner) [tcl::mathfunc::min {*}[dict values [dict get $offsets $corner]]]
      if {$added > 0} { dict set steps $corner [expr {max($previous($corner) - $latest($corner), 1.0)}] }
    }
    set room [tcl::mathfunc::min {*}[lmap pin $macro_clock_pins { macro_room $offsets $steps $pin $macro_aim }]]
    if {$room < 0} break
    array set previous [array get latest]
    foreach entry $macro_roots {
      lassign $entry root source
      insert_buffer -buffer_cell $delay_cell -load_pins [list $root/A] -location $source \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %d delay buffers ahead of the macro root, %.1f ps each at ss, %.1f ps at ff" $added \
    [dict get $steps ss] [dict get $steps ff]]
  for {set round 1} {$round <= 20} {incr round} {
    set offsets [dict create]
    foreach corner {ss ff} { dict set offsets $corner [macro_offsets $macro_clock_pins $corner] }
    set delayed 0
    foreach pin $macro_clock_pins {
      if {[macro_room $offsets $steps $pin $macro_aim] < 0} continue
      lassign [dict get $macro_leaves $pin] leaf location
      insert_buffer -buffer_cell $delay_cell -load_pins [list $leaf/A] -location $location \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
      incr delayed
    }
    if {!$delayed} break
    puts "cts: round $round, $delayed macro leaves delayed"
    detailed_placement
    estimate_parasitics -placement
  }
}

# Freeze the macro branch
# Later repair must not size, buffer or move it, or the offset is lost.
foreach net [$block getNets] {
  if {[string match macro_clock_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
foreach inst [$block getInsts] {
  if {[string match macro_clock_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# Find the port registers
set register_clock_pins [dict create]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} continue
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
set port_registers [dict create]
set functional_inputs [get_ports {trv_* cmd_* mem_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
  -filter "direction == input"]
set functional_outputs [get_ports {trv_* cmd_* mem_* apb_prdata* apb_pready apb_pslverr} -filter "direction == output"]
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pins $name]} { dict set port_registers $name [dict get $register_clock_pins $name] }
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock_pins $name]} { dict set port_registers $name [dict get $register_clock_pins $name] }
}
puts "cts: [dict size $port_registers] port registers"

# Pull port registers into the window about the mean
# The specification allows 30 ps at every corner. Aim at 25 ps so that routing has room.
set window 25.0
proc port_register_misses {port_registers window} {
  set means [dict create]
  set misses {}
  dict for {name pin} $port_registers {
    set worst 0.0
    foreach corner {ss ff} {
      lassign [clock_latency [get_full_name $pin] $corner] clock latency
      if {$clock eq ""} continue
      if {![dict exists $means $clock $corner]} { dict set means $clock $corner [mean_clock_arrival $clock $corner] }
      set gap [expr {$latency - [dict get $means $clock $corner]}]
      if {abs($gap) > abs($worst)} { set worst $gap }
    }
    if {abs($worst) > $window} { lappend misses [list $name [get_full_name $pin] $worst] }
  }
  return $misses
}
for {set round 1} {$round <= 3} {incr round} {
  set misses [port_register_misses $port_registers $window]
  puts "cts: round $round, [llength $misses] port registers outside $window ps"
  if {![llength $misses]} break
  # Mend stray registers only. A wide spread means that the tree itself must change.
  if {[llength $misses] > 200} break
  set lifted [dict create]
  foreach miss $misses {
    lassign $miss name pin gap
    set iterm [$block findITerm $pin]
    if {[[$iterm getNet] isDoNotTouch]} continue
    if {$gap < 0} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name port_clock_delay -net_name port_clock_delay
      continue
    }
    # Take a late register up one level of the tree, past its leaf buffer
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    # Behind a synthesis clock gate, the gate goes up instead, once a round, with all its registers
    if {[string match ICG* [[$leaf getMaster] getName]]} {
      if {[dict exists $lifted [$leaf getName]]} continue
      dict set lifted [$leaf getName] 1
      set iterm [$leaf findITerm CLK]
      if {[[$iterm getNet] isDoNotTouch]} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [$driver getInst]
    }
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set upper [[$leaf findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
  }
  detailed_placement
  estimate_parasitics -placement
}
set misses [port_register_misses $port_registers 30.0]
puts "cts: [llength $misses] port registers outside 30 ps"
set report [open $reports/port_registers.rpt w]
foreach miss $misses { puts $report [format "%-60s %7.1f" [lindex $miss 1] [lindex $miss 2]] }
close $report

# Report the tree
check_placement
report_cts -out_file $reports/cts.rpt
foreach corner {ss ff} {
  set latencies [dict create]
  dict for {name pin} $register_clock_pins {
    lassign [clock_latency [get_full_name $pin] $corner] clock latency
    if {$clock ne ""} { dict lappend latencies $clock $latency }
  }
  dict for {clock values} $latencies {
    puts [format "cts: %s %s register clock latency %.1f to %.1f ps, mean %.1f ps" $corner $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_clock_arrival $clock $corner]]
  }
}
foreach corner {ss ff} {
  if {![llength $macro_clock_pins]} break
  set offsets [dict values [macro_offsets $macro_clock_pins $corner]]
  puts [format "cts: %s macro clock pins %.1f to %.1f ps ahead of the register mean" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach gate $coarse_gates {
  set pin [[$gate findITerm CLK] getName]
  puts [format "cts: gate %s clock at %.1f ps (ss), %.1f ps (ff)" [$gate getName] \
    [lindex [clock_latency $pin ss] 1] [lindex [clock_latency $pin ff] 1]]
}
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
report_worst_slack -max
report_worst_slack -min

# Save the tree
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
puts "cts: written $flow_dir/4_cts.odb and 4_cts.def"
