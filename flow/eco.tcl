# Timing ECO on a routed layout

set label $::env(ECO_LABEL)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the routed design at both corners
# ECO_IN_DB names another routed database to start from: the derivative's second closing ECO starts
# from its port register skew stage's layout.
set in_db $flow_dir/6_final.odb
if {[info exists ::env(ECO_IN_DB)]} { set in_db $::env(ECO_IN_DB) }
read_db $in_db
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
# The constraints pick the register whose clock arrival sets the port delays when they are read. Where
# the settings ask for it, they are read after the extracted wires, as sign-off reads them: read
# before, on the derivative's layout of commit 5e23e00, they timed the port inputs against a register
# whose arrival was 43 ps early at SS and 33 ps early at FF, so that this timer read setup 43 ps better
# than the final timing and port hold 33 ps worse.
set constraints_after_wires [info exists ::env(ECO_SDC_AFTER_WIRES)]
if {!$constraints_after_wires} { read_sdc $::env(ECO_SDC) }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Free the delay cells for hold repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Time the shift paths too
# The functional constraints hold scan_en low, which leaves the scan inputs untimed and without hold
# repair. Free it, but keep its own paths out, since sign-off holds it constant in every mode.
if {!$constraints_after_wires} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
source flow/slew.tcl

set block [ord::get_db_block]
set reports $flow_dir/${label}_reports
file mkdir $reports
set stem $flow_dir/$::env(ECO_STEM)

# Time on the extracted wires of the routed layout
# The SPEF comes from the same extraction as sign-off's, and each corner reads it, or the fast
# corner is left without wires.
foreach corner {ss ff} { read_spef -corner $corner $::env(START_SPEF) }
if {$constraints_after_wires} {
  read_sdc $::env(ECO_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc worst_slack {delay corner} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach corner {ss ff} {
  puts "$label: routed layout at the ECO's figures, $corner setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
}
report_check_types -max_slew -violators > $reports/slew_before.rpt

# Record the routed layout's cells and nets
set routed_cells [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  dict set routed_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
# A stepping may change only a share of the cells, which the settings give
set budget $cells
if {[info exists ::env(ECO_BUDGET_SHARE)]} { set budget [expr {int($::env(ECO_BUDGET_SHARE) * $cells)}] }
puts "$label: $cells standard cells, budget $budget changed cells"

# Freeze the clock tree
# Macros, pins, clock tree and grid stay as routed.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { set_dont_touch [get_nets [$net getName]] }
}
# ECO_KEEP_REGISTERS keeps the registers at their size through slew and setup repair, since their
# clock pins load the tree. No revision's flow sets it; run repair-c23 tried it (runs/repair_round.rst).
set keep_registers [info exists ::env(ECO_KEEP_REGISTERS)]
if {$keep_registers} {
  set registers [all_registers -edge_triggered]
  set_dont_touch $registers
  puts "$label: [llength $registers] registers kept at their size"
}

# Repair data transitions at their drivers
# The slew limit binds at SS, so both corners are loaded here. The margin stays small, because every
# cell counts against a stepping's budget.
set slew_margin 8
if {[info exists ::env(ECO_SLEW_MARGIN)]} { set slew_margin $::env(ECO_SLEW_MARGIN) }
puts "$label: slew margin $slew_margin%"
remove_fillers
global_route -start_incremental

# Take out hold cells beyond the hold need of failing paths, where the settings give a guard
if {[info exists ::env(ECO_TRIM_HOLD)]} {
  source flow/hold_trim.tcl
  trim_hold_cells $block [trim_ends_from_file $::env(START_TIMING)/func_ss_max_ends.txt] $::env(ECO_SETUP_MARGIN) \
    $::env(ECO_TRIM_HOLD) $label
  foreach corner {ss ff} {
    puts "$label: after hold cells taken out, $corner setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  }
}

# Keep the hold delay cells as they are through slew repair, where the settings ask for it
# Slew repair would resize a delay cell into a faster buffer and take away the hold delay that it
# was placed for, and the ECO repairs hold only on the routed layout's own lists. In B0 on commit
# bbd5b08, 172 of the 198 cells that it resized were delay cells, and two endpoints fell to -11.7
# and -0.6 ps of hold at FF. Their nets are buffered instead. The derivative's closing ECO resizes
# them as in release 1.1: on its bbd5b08 layout, built at six threads, it left about 70,000 router
# violations either way, so the rule was not judged there.
set keep_delay_cells [info exists ::env(ECO_KEEP_DELAY_CELLS)]
set delay_cells {}
if {$keep_delay_cells} {
  foreach inst [$block getInsts] {
    if {[string match {HB*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend delay_cells $inst
    }
  }
}
puts "$label: [llength $delay_cells] hold delay cells kept through slew repair"

# Buffer the output of each delay cell that drives a pin over the limit
# Delay cells all have the same weak drive, and slew repair may not size these, so a buffer after
# the delay cell takes its loads, which keeps the delay and the port's own buffer.
set slew_buffer BUFx2_ASAP7_75t_L
set buffered_nets {}
set channel [open $reports/slew_before.rpt]
while {$keep_delay_cells && [gets $channel line] >= 0} {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getName] in $buffered_nets} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![string match {HB*} [[[$iterm getInst] getMaster] getName]]} continue
    set driver [$iterm getInst]
    lappend buffered_nets [$net getName]
    $driver setDoNotTouch 0
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $slew_buffer \
      -buffer_name $::env(ECO_HOLD_NAME)_slew -net_name $::env(ECO_HOLD_NAME)_slew_net
    $driver setDoNotTouch 1
  }
}
close $channel
puts "$label: [llength $buffered_nets] delay cell outputs over the slew limit given a $slew_buffer"
repair_slew $slew_margin 3
foreach inst $delay_cells { $inst setDoNotTouch 0 }
# ECO_COLLAPSE_CHAINS takes out the repair buffers that the slew repair strings, with that reach (um),
# as the global-route stage does (flow/chains.tcl). No revision's flow sets it; runs repair-c22 and
# repair-c23 tried it.
if {[info exists ::env(ECO_COLLAPSE_CHAINS)]} {
  source flow/chains.tcl
  set ::env(COLLAPSE_CHAINS) $::env(ECO_COLLAPSE_CHAINS)
  collapse_buffer_chains $label
}

# Trim again on the paths that slew repair took under the setup aim, where the settings ask for it
# On the derivative's layout of commit 1c4da6e the ECO's slew repair put buffers on a port path that
# had 78 ps of setup slack before it, which ended at -17.2 ps, and the ECO ended at -17.3 ps with hold
# cells still on its worst paths. A second trim there (commit 8a1eb90) took 447 more cells out, but
# setup repair still stopped at +4.9 ps in this timer, and the router's violations rose from 122 to
# 4,910 over five calls, so the derivative does not set ECO_TRIM_AFTER_SLEW (runs/repair_round.rst).
if {[info exists ::env(ECO_TRIM_HOLD)] && [info exists ::env(ECO_TRIM_AFTER_SLEW)] && $constraints_after_wires} {
  trim_hold_cells $block [trim_ends_from_timer $::env(ECO_SETUP_MARGIN)] $::env(ECO_SETUP_MARGIN) \
    $::env(ECO_TRIM_HOLD) $label
  foreach corner {ss ff} {
    puts "$label: after slew repair and hold cells taken out, $corner setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  }
}

# Repair setup on the extracted wires where the settings ask for it
# A derivative's own layout may end its routing with setup misses that the global routes did not show.
# The port buffers stay, as in the flow's setup repairs.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  source flow/ports.tcl
  hold_port_buffers 1
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  hold_port_buffers 0
  foreach corner {ss ff} {
    puts "$label: after setup repair, $corner setup slack [worst_slack max $corner] ps, hold slack [worst_slack min $corner] ps"
  }
}
if {$keep_registers} { unset_dont_touch $registers }

# Read the hold and setup slack of the routed layout
# This session's timer reads port delays against another reference register than sign-off when two
# corners are loaded (4 ps apart at FF), so hold is repaired from the flow's final timing, which
# equals sign-off's endpoint for endpoint. Each list holds the worst 500 endpoints of a clock.
proc read_ends {files} {
  set ends [dict create]
  foreach file $files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      lassign $line pin slack
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
    close $channel
  }
  return $ends
}
# The lists were timed with the routed layout's own hold uncertainty. Where the ECO's is larger, as
# B0's 10 ps against A0's 5 ps, the threshold rises by the difference.
set hold_margin 2.0
set setup_guard 30.0
set start_hold_uncertainty $::env(START_HOLD_UNCERTAINTY)
set eco_hold_uncertainty $::env(ECO_HOLD_UNCERTAINTY)
set hold_ends [read_ends [list $::env(START_TIMING)/func_ff_min_ends.txt $::env(START_TIMING)/shift_ff_min_ends.txt]]
set setup_ends [read_ends $::env(START_TIMING)/func_ss_max_ends.txt]
set threshold [expr {$hold_margin + $eco_hold_uncertainty - $start_hold_uncertainty}]
set listed_max [tcl::mathfunc::max {*}[dict values $hold_ends]]
if {$listed_max < $threshold + 5} {
  error "$label: the hold lists end at $listed_max ps, too close to the repair threshold of $threshold ps"
}

# Delay the late-arriving ends
# One delay cell goes on each endpoint whose hold slack at FF is under the margin, placed at the
# receiving pin, unless its setup slack at SS is too small to take it.
set delay_cell HB1xp67_ASAP7_75t_L
set delayed 0
set refused {}
dict for {pin slack} $hold_ends {
  if {$slack >= $threshold} continue
  if {[dict exists $setup_ends $pin] && [dict get $setup_ends $pin] < $setup_guard} {
    lappend refused "$pin (setup slack [dict get $setup_ends $pin] ps at SS)"
    continue
  }
  if {[llength [get_ports -quiet $pin]]} {
    lappend refused "$pin (an output port)"
    continue
  }
  incr delayed
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name $::env(ECO_HOLD_NAME) -net_name $::env(ECO_HOLD_NAME)_net
}
puts "$label: $delayed hold ends delayed by one $delay_cell, [llength $refused] refused"
foreach item $refused { puts "$label: refused $item" }
source flow/ports.tcl
keep_port_buffers $label

# Remove logic that drives nothing
# Where the settings ask for it, buffers, inverters and tie cells whose outputs reach no pin or port
# are removed with their nets, until none is left. Scan stitching leaves such a buffer on each scan
# output's old net, which keeps the port's name, so that a netlist written by name joins its output to
# the port's new driver.
proc dead_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]] &&
        ![string match {TIE*} [$master getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend found $inst }
  }
  return $found
}
set removed_dead {}
if {[info exists ::env(ECO_REMOVE_DEAD)]} {
  while {[llength [set dead [dead_cells $block]]]} {
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
      }
      lappend removed_dead "[$inst getName] ([[$inst getMaster] getName], [join [lmap net $nets { $net getName }] {, }])"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
  }
  puts "$label: [llength $removed_dead] cells that drove nothing removed"
  foreach item $removed_dead { puts "$label: removed $item" }
}

# Put back the routed layout's cells that the repairs moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  lassign [dict get $routed_cells $name] old_master old_x old_y old_orient
  if {$old_master ne [[$inst getMaster] getName]} continue
  $inst setOrient $old_orient
  $inst setLocation $old_x $old_y
}

# Sort the cells into kept and changed
proc changed_cells {block routed_cells} {
  set found [dict create added {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $routed_cells $name]} {
      dict lappend found added $name
      continue
    }
    lassign [dict get $routed_cells $name] old_master old_x old_y old_orient
    if {$old_master ne [$master getName]} {
      dict lappend found resized $name
    } elseif {[list $old_x $old_y] ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
      dict lappend found moved $name
    }
  }
  foreach name [dict keys $routed_cells] {
    if {![dict exists $present $name]} { dict lappend found removed $name }
  }
  return $found
}

# Legalize the new and resized cells alone
set changes [changed_cells $block $routed_cells]
set movable [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  dict set movable $name 1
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

# Rip up the nets whose pins changed or moved
set changes [changed_cells $block $routed_cells]
set touched [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { dict set touched $name $net }
}
# Where the settings ask for it, every signal wire is taken up and the router starts afresh from the
# global routes: with several thousand changed nets among the routed ones, the router had stopped with
# 14,316 violations in the derivative's crowded channels, where it ends clean from an empty layout.
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$label: [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental
# A route that stops with violations left is taken up again from its wires, up to five more times,
# with the wires of the nets named in its violations taken up first, so that the router draws them
# anew rather than mending them in place.
proc route_violations {block} {
  set markers [$block findMarkerCategory DRC]
  expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}
}
proc violating_nets {block report} {
  set names [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach item [regexp -all -inline {net:\S+} $line] {
      dict set names [string range $item 4 end] 1
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  return $nets
}
# Where every wire is routed anew, the rows are filled ahead of the router, as in the routing stage,
# so that it routes clear of the decap cells' metal
set filled 0
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
  global_connect
  set filled 1
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set route_violations [route_violations $block]
puts "$label: $route_violations router violations"
for {set call 2} {$call <= 6 && $route_violations > 0} {incr call} {
  set nets [violating_nets $block $reports/route_drc.rpt]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "$label: wires of [llength $nets] nets in violations taken up"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set route_violations [route_violations $block]
  puts "$label: $route_violations router violations after call $call"
}

# Fill the rows again
# The placer fills beside each threshold flavour with fill of that flavour, so both are listed.
if {!$filled} {
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
  global_connect
}
check_placement

# Count the changed cells against the budget
set total 0
foreach kind {added resized moved removed} {
  set count [llength [dict get $changes $kind]]
  incr total $count
  puts "$label: $count cells $kind"
}
set share [expr {100.0 * $total / $cells}]
puts [format "$label: %d changed cells, %.2f%% of %d, budget %d" $total $share $cells $budget]
set report [open $reports/changes.rpt w]
foreach kind {added resized moved removed} {
  foreach name [dict get $changes $kind] { puts $report "$kind $name" }
}
close $report

# Save the layout
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd ${stem}_pg.v

if {$total > $budget} {
  error "$label: $total changed cells exceed the budget of $budget"
}
if {$route_violations > 0} {
  error "$label: the router left $route_violations violations"
}
