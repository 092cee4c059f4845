# Buffer chains on the global routes

# Repair buffers that feed only another buffer close by
# The slew, setup and hold repairs on the global routes string repair buffers that feed only another
# buffer a few um away, and add nothing but delay and crowding. On the derivative's layout of commit
# bbd5b08 the stage left 4,169 of them, in chains of up to seven within 7 um at the edges of the macro
# field, 1,592 at the two ends of the crossing between banks 1 and 2 (x 26 to 38 um and 107 to 122 um),
# where detailed routing and the ECOs' routing crowded most (runs/repair_round.rst). A buffer counts
# where its name is a slew or setup repair's, its output drives one input pin and no port, that pin's
# cell is a buffer or inverter within the reach (um), and no port drives its input.
proc chained_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(load_slew|rebuffer|split)} [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set in [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$in eq "" || $in eq "NULL" || $out eq "" || $out eq "NULL"} continue
    if {[$out getSigType] ne "SIGNAL" || [$in getSigType] ne "SIGNAL"} continue
    if {[llength [$out getBTerms]] || [llength [$in getBTerms]]} continue
    set sinks {}
    foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    if {[llength $sinks] != 1} continue
    set next [[lindex $sinks 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$next getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$next getLocation] next_x next_y
    if {abs($x - $next_x) + abs($y - $next_y) > $reach * $dbu} continue
    lappend names [$inst getName]
  }
  return $names
}

# Take the chained buffers out, where the settings give a reach
proc collapse_buffer_chains {label} {
  if {![info exists ::env(COLLAPSE_CHAINS)]} return
  set names [chained_buffers $::env(COLLAPSE_CHAINS)]
  puts "$label: [llength $names] repair buffers that fed only a buffer within $::env(COLLAPSE_CHAINS) um taken out"
  # An empty list would take out every buffer
  if {[llength $names]} { remove_buffers {*}$names }
}
