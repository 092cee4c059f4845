# Take out hold cells that setup-failing paths carry beyond their hold need
# Hold repair on the global routes reads the clock tree later than extraction does, and a session with
# both corners loaded times the ports against a reference register chosen across them, so some port
# paths of a routed layout carry over a hundred ps more hold slack at FF in hold cells than they need
# while they fail setup at SS. trim_hold_cells takes each hold cell (a cell named hold<N> by hold
# repair, delay cell or buffer) off the worst path to each endpoint under the setup aim, largest
# first, and keeps the removal only if every pin that the cell drove keeps the guard of hold slack
# in this session's timer. The endpoints come from the routed layout's own timing lists, one corner a
# session, as sign-off times them, or from this session's timer once it reads the constraints after
# the wires (trim_ends_from_file, trim_ends_from_timer).
proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  # A repair buffer that a hold repair made into a delay cell holds delay for hold too. Where
  # ECO_TRIM_MADE_DELAY is set, such cells are trimmed as well; no revision's flow sets it, and runs
  # repair-c21 to repair-c23 tried it (runs/repair_round.rst).
  if {[info exists ::env(ECO_TRIM_MADE_DELAY)] && [regexp {^(load_slew|rebuffer)[0-9]+$} [$inst getName]]} {
    return [string match HB* $master]
  }
  if {![regexp {^hold[0-9]+$} [$inst getName]]} { return 0 }
  expr {[string match HB* $master] || [string match BUF* $master]}
}
proc pin_hold_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# Move pins to another net; a held port buffer keeps its hold
proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    if {$held} { $inst setDoNotTouch 1 }
  }
}
# Endpoints and their setup slack at SS, from a timing list or from this session's timer
proc trim_ends_from_file {ends_file} {
  set ends [dict create]
  set channel [open $ends_file]
  while {[gets $channel line] >= 0} {
    lassign $line pin slack
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
  }
  close $channel
  return $ends
}
proc trim_ends_from_timer {aim} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $aim] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}
proc trim_hold_cells {block ends aim guard label} {
  set candidates [dict create]
  dict for {pin slack} $ends {
    if {$slack >= $aim} continue
    set end [get_pins -quiet $pin]
    if {![llength $end]} { set end [get_ports -quiet $pin] }
    if {![llength $end]} continue
    foreach path [find_timing_paths -to $end -path_delay max -scenes ss -group_path_count 1] {
      foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst ne "NULL" && [hold_cell $inst]} { dict set candidates [$inst getName] [[$inst getMaster] getName] }
      }
    }
  }
  # Largest delay first: HB4 before HB1, delay cells before buffers
  set order [lsort -decreasing -command {apply {{a b} {
    set rank {HB4 4 HB3 3 HB2 2 HB1 1}
    set ra 0; set rb 0
    dict for {key value} $rank { if {[string match $key* [lindex $a 1]]} { set ra $value }; if {[string match $key* [lindex $b 1]]} { set rb $value } }
    expr {$ra - $rb}
  }}} [lmap {name master} $candidates { list $name $master }]]
  set removed 0
  set kept 0
  foreach entry $order {
    set inst [$block findInst [lindex $entry 0]]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} { incr kept; continue }
    set loads {}
    foreach iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    set names [lmap iterm $loads { $iterm getName }]
    move_loads $loads $in_net
    if {[pin_hold_slack $names] < $guard} {
      move_loads $loads $out_net
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "$label: [dict size $candidates] hold cells on paths under the setup aim, $removed taken out, $kept kept"
}
