# Power recovery on a routed layout: SLVT cells traded for their LVT twins where slack allows
#
# An ASAP7 cell and its twin of another threshold flavour share footprint and pins, so the swap
# needs no placement or routing: only the masters change, and the GDS is merged again. LVT leaks
# about a tenth of SLVT and draws about 12% less internal energy a transition, and is about 13%
# slower. The layout is timed as the flow's final timing times it, from its DEF and extracted wires
# at SS, with the constraints read after the wires. A cell is traded only where its worst setup slack
# at SS is at least the guard and the transitions on its output net are well inside the limit, and
# any trade that leaves a path under the floor, or a transition over the limit that was not over it
# before, is undone. Slower data cells only add hold slack.

foreach name {POWER_IN_DEF POWER_IN_SPEF POWER_STEM POWER_SETUP_GUARD POWER_SETUP_FLOOR POWER_SLEW_SHARE POWER_SLEW_MARGIN MAX_TRANSITION} {
  if {![info exists ::env($name)]} { error "power: $name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set guard $::env(POWER_SETUP_GUARD)
set floor $::env(POWER_SETUP_FLOOR)
set slew_share $::env(POWER_SLEW_SHARE)

# Load the routed layout at SS, as the final timing does
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(POWER_IN_DEF)
read_spef $::env(POWER_IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

proc setup_wns {} {
  set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1] { get_property $path slack }]
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

proc output_pins {name} {
  get_pins -of_objects [get_cells $name] -filter "direction == output"
}
proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "none"}
}
proc worst_output_slack {name} {
  set worst 1e9
  foreach pin [output_pins $name] {
    set slack [number [get_property $pin slack_max]]
    if {$slack ne "none" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# The worst transition on the cell's output nets, and whether one is over the limit at a pin that
# the start did not list
proc net_slews {name limit before} {
  set worst 0.0
  set new 0
  foreach pin [output_pins $name] {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set slew [number [get_property $other slew_max]]
      if {$slew eq "none"} continue
      if {$slew > $worst} { set worst $slew }
      if {$slew > $limit && ![dict exists $before [get_full_name $other]]} { set new 1 }
    }
  }
  list $worst $new
}
# Names are read by the timer and the database alike only where they are plain
proc plain {name} { regexp {^[A-Za-z0-9_]+$} $name }

# The transitions are judged against the limit less a small margin, so that no trade leaves a new
# pin just under the limit here and just over it in another reading of the same wires
set limit [expr {$::env(MAX_TRANSITION) * (1.0 - $::env(POWER_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
set slew_ok [expr {$slew_share * $::env(MAX_TRANSITION)}]
set start_wns [setup_wns]
puts "power: start, setup slack $start_wns ps at SS"

# The pins over the transition limit at the start
report_check_types -max_slew -violators > $::env(POWER_STEM)_slew_before.rpt
proc slew_violators {file} {
  set pins [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $channel
  return $pins
}
set before [slew_violators $::env(POWER_STEM)_slew_before.rpt]
puts "power: [dict size $before] pins over $limit ps at the start"

# The cells that may trade: SLVT core cells with an LVT twin, off the clock network
proc twin {master} {
  set name [$master getName]
  if {![regsub {_SL$} $name {_L} other]} { return "NULL" }
  [ord::get_db] findMaster $other
}
set candidates {}
set unnamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[twin $master] eq "NULL"} continue
  set name [$inst getName]
  if {![plain $name]} {
    incr unnamed
    continue
  }
  set clock 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    incr outputs
    if {[$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$outputs || $clock || [$inst isDoNotTouch]} continue
  lappend candidates [list [worst_output_slack $name] $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "power: [llength $candidates] SLVT cells may trade, $unnamed left as they are for their names"

# Trade in batches, from the most slack down, reading each cell's slack and transitions again first
proc trade {inst master} {
  $inst swapMaster $master
}
set traded [dict create]
set batch 500
for {set start 0} {$start < [llength $candidates]} {incr start $batch} {
  if {[lindex $candidates $start 0] < $guard} break
  # Read the whole batch on one timing update, then trade
  set chosen {}
  foreach item [lrange $candidates $start [expr {$start + $batch - 1}]] {
    set name [lindex $item 1]
    if {[worst_output_slack $name] < $guard} continue
    lassign [net_slews $name $limit $before] worst new
    if {$worst > $slew_ok} continue
    lappend chosen $name
  }
  foreach name $chosen {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    dict set traded $name [$master getName]
    trade $inst [twin $master]
  }
}
puts "power: [dict size $traded] cells traded, setup slack [setup_wns] ps at SS"

# Undo the trades on paths under the floor, until none is left
proc undo {name} {
  upvar traded table
  set inst [[ord::get_db_block] findInst $name]
  trade $inst [[ord::get_db] findMaster [dict get $table $name]]
  dict unset table $name
}
for {set round 1} {$round <= 20} {incr round} {
  set undone 0
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
      if {[dict exists $traded $name]} {
        undo $name
        incr undone
      }
    }
  }
  puts "power: round $round, $undone trades undone, setup slack [setup_wns] ps at SS"
  if {$undone == 0} break
}
set end_wns [setup_wns]
if {$end_wns < $floor && $end_wns < $start_wns} {
  error "power: setup slack $end_wns ps is under both the floor ($floor ps) and the start ($start_wns ps)"
}

# Undo the trades that leave a transition over the limit where there was none: first those on the
# nets they drive, then, for each pin still over, the trade that drives the net or one input of
# its driver, since a slower input transition slows the output's
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  foreach name [dict keys $traded] {
    lassign [net_slews $name $limit $before] worst new
    if {$new} {
      undo $name
      incr undone
    }
  }
  report_check_types -max_slew -violators > $::env(POWER_STEM)_slew_after.rpt
  dict for {pin_name dummy} [slew_violators $::env(POWER_STEM)_slew_after.rpt] {
    if {[dict exists $before $pin_name]} continue
    foreach pin [get_pins -quiet $pin_name] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        set names [list $cell]
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          foreach net [get_nets -quiet -of_objects $input] {
            foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
              lappend names [get_full_name [get_cells -of_objects $source]]
            }
          }
        }
        foreach name $names {
          if {[dict exists $traded $name]} {
            undo $name
            incr undone
          }
        }
      }
    }
  }
  puts "power: transition round $round, $undone trades undone"
  if {$undone == 0} break
}
report_check_types -max_slew -violators > $::env(POWER_STEM)_slew_after.rpt
set after [slew_violators $::env(POWER_STEM)_slew_after.rpt]
set added [lmap pin [dict keys $after] { expr {[dict exists $before $pin] ? [continue] : $pin} }]
puts "power: [dict size $after] pins over $limit ps at the end, [llength $added] not over it at the start"
if {[llength $added]} {
  error "power: trades left pins over the transition limit: [lrange $added 0 9]"
}

# Trade the drivers of the pins still over the limit up to SLVT
# Most pins over the limit are wire-bound, but a faster driver, and a faster driver of its inputs,
# whose transition it passes on, takes some of them under it: on power-1's layout this took 98 cells
# and 18 pins with setup and hold unchanged (runs/compact_closure.rst, trial s1). Registers, clock
# gates and the clock network keep their flavour. Faster cells only add setup slack; hold is read by
# the final timing.
proc slvt_twin {master} {
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} { return "NULL" }
  if {![regsub {_L$} $name {_SL} other]} { return "NULL" }
  [ord::get_db] findMaster $other
}
set raised [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  dict for {pin_name dummy} [slew_violators $::env(POWER_STEM)_slew_after.rpt] {
    foreach pin [get_pins -quiet $pin_name] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cells [list [get_cells -of_objects $driver]]
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          foreach net [get_nets -quiet -of_objects $input] {
            foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
              lappend cells [get_cells -of_objects $source]
            }
          }
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {![plain $name]} continue
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
          set clock 0
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
          }
          if {$clock} continue
          set faster [slvt_twin [$inst getMaster]]
          if {$faster eq "NULL"} continue
          # A cell traded down above goes back to its own flavour
          if {[dict exists $traded $name]} {
            dict unset traded $name
          } else {
            dict set raised $name [[$inst getMaster] getName]
          }
          trade $inst $faster
          incr count
        }
      }
    }
  }
  report_check_types -max_slew -violators > $::env(POWER_STEM)_slew_after.rpt
  set after [slew_violators $::env(POWER_STEM)_slew_after.rpt]
  puts "power: slew round $round, $count cells traded up to SLVT, [dict size $after] pins over $limit ps"
  if {$count == 0} break
}
# Trade the cells on paths under the setup aim up to SLVT, where the settings give an aim
# The closing ECOs route every wire anew and end a few ps either side of zero. A faster twin shares
# footprint and pins, so it mends such a miss with nothing placed or routed again. Launching registers
# trade too, since some failing paths hold no other LVT cell. A cell whose hold slack at SS is under
# the guard keeps its flavour, since the twin is faster at FF too. Shift-mode hold is left to the final
# timing, because this session holds the functional constraints only.
proc setup_twin {master} {
  set name [$master getName]
  if {[regexp {^ICG} $name]} { return "NULL" }
  if {![regsub {_L$} $name {_SL} other]} { return "NULL" }
  [ord::get_db] findMaster $other
}
if {[info exists ::env(POWER_RAISE_AIM)]} {
  set raise_aim $::env(POWER_RAISE_AIM)
  set hold_guard $::env(POWER_RAISE_HOLD_GUARD)
  for {set round 1} {$round <= 5} {incr round} {
    set count 0
    set kept 0
    # Collect the cells first, since a timing query updates the timer and frees the paths
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $raise_aim -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
        dict set names [$inst getName] $pin
      }
    }
    dict for {name pin} $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set faster [setup_twin [$inst getMaster]]
      if {$faster eq "NULL"} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      set hold [number [get_property $pin slack_min]]
      if {$hold ne "none" && $hold < $hold_guard} {
        incr kept
        continue
      }
      if {[dict exists $traded $name]} {
        dict unset traded $name
      } else {
        dict set raised $name [[$inst getMaster] getName]
      }
      trade $inst $faster
      incr count
    }
    puts "power: setup round $round, $count cells traded up to SLVT, $kept kept for hold, setup slack [setup_wns] ps at SS"
    if {$count == 0} break
  }
}
set end_wns [setup_wns]
set report [open $::env(POWER_STEM)_raised.rpt w]
dict for {name old} $raised { puts $report "$name $old" }
close $report

# Report and save
# The database is written from the DEF in a session of the router, which reads no other schema.
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match {*FILLER*} [$master getName]] || [string match {*DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
  incr cells
  if {[string match {*_SL} [$master getName]]} { incr slvt }
}
puts [format "power: %d cells traded, %d traded up; SLVT %d of %d cells (%.1f%%); setup slack %s ps at SS (start %s)" \
  [dict size $traded] [dict size $raised] $slvt $cells [expr {100.0 * $slvt / $cells}] $end_wns $start_wns]
set report [open $::env(POWER_STEM)_traded.rpt w]
dict for {name old} $traded { puts $report "$name $old" }
close $report
write_def $::env(POWER_STEM).def
write_verilog $::env(POWER_STEM).v
write_verilog -include_pwr_gnd $::env(POWER_STEM)_pg.v
