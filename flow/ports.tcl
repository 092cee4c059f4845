# Chebec-RSU port buffers
#
# Placement gives every data port a buffer of its own. Later repairs may rebuild or take out
# such a buffer, which leaves the port meeting logic directly. hold_port_buffers keeps setup
# repair off them, and keep_port_buffers finds any port that lost its buffer all the same and
# puts one back, so that each input drives one buffer alone and each output is driven by a
# buffer that drives nothing else.

proc port_buffer_cell {} {
  return BUFx2_ASAP7_75t_L
}

# A buffer or one of the delay cells that hold repair sizes port buffers to
proc is_buffer_iterm {iterm} {
  set master [[$iterm getInst] getMaster]
  return [regexp {^(BUFx|HB[0-9]x)} [$master getName]]
}

# Ports that need no buffer: supplies, the clocks (the tree drives them) and unconnected ports
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$bterm getName] in {clk apb_pclk}} { return 0 }
  return [expr {[llength [$net getITerms]] > 0}]
}

proc port_has_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  return [is_buffer_iterm [lindex $iterms 0]]
}

# Put a buffer back on each port that lost it; returns the number of ports mended
proc keep_port_buffers {stage} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [$block getBTerms] {
    if {![port_needs_buffer $bterm]} continue
    if {[port_has_buffer $bterm]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      # The buffer goes after the port and drives every load of the net
      insert_buffer -buffer_cell [port_buffer_cell] -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      # The port's own net gets a buffer driven by what drove it, and the logic loads stay on the driver's side
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      set buffer [get_full_name [insert_buffer -buffer_cell [port_buffer_cell] -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]]
      set driver_net [[[$block findInst $buffer] findITerm A] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
    lappend mended [$bterm getName]
  }
  puts "$stage: [llength $mended] ports given their buffer back[expr {[llength $mended] ? ": [join $mended {, }]" : ""}]"
  return [llength $mended]
}

# The buffer instance of each port that has one
proc port_buffer_insts {} {
  set block [ord::get_db_block]
  set insts {}
  foreach bterm [$block getBTerms] {
    if {![port_needs_buffer $bterm]} continue
    if {![port_has_buffer $bterm]} continue
    lappend insts [[lindex [[$bterm getNet] getITerms] 0] getInst]
  }
  return $insts
}

# Keep setup repair off the port buffers, or let it work on them again
proc hold_port_buffers {on} {
  set count 0
  foreach inst [port_buffer_insts] {
    if {$on} { $inst setDoNotTouch 1 } else { $inst setDoNotTouch 0 }
    incr count
  }
  return $count
}
