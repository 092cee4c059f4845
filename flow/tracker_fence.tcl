# Fetch-order tracker fence

# Find the tracker's cells and their area
# The netlist is flat, so only the tracker's registers keep its name. Its logic is the cells whose
# every load is already the tracker's, taken back from the registers' inputs one level at a time.
set fence_block [ord::get_db_block]
set fence_dbu [$fence_block getDbUnitsPerMicron]
set tracker [dict create]
foreach inst [$fence_block getInsts] {
  if {[string match u_fetch_tracker.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict set tracker [$inst getName] $inst
  }
}
if {![dict size $tracker]} {
  error "floorplan: no cells of the fetch-order tracker found"
}
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { lappend drivers [$driver getInst] }
    }
  }
  return $drivers
}
set candidates {}
dict for {name inst} $tracker { lappend candidates {*}[input_drivers $inst] }
while {[llength $candidates]} {
  set inst [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  set name [$inst getName]
  if {[dict exists $tracker $name]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  set private 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { set private 0 }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $tracker [[$load getInst] getName]]} { set private 0 }
    }
  }
  if {!$private} continue
  dict set tracker $name $inst
  lappend candidates {*}[input_drivers $inst]
}
# Add the clock gates that clock only the tracker
# Synthesis gates the clock of each register bank with an enable. A gate outside the fence drew the
# tracker's clock branches across the die and left its registers 140 ps late at SS.
foreach inst [$fence_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $tracker [$inst getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
  if {![llength $loads]} continue
  set private 1
  foreach name $loads {
    if {![dict exists $tracker $name]} { set private 0 }
  }
  if {$private} { dict set tracker [$inst getName] $inst }
}

# Add the registers that the settings name, such as the command's slot, whose save look-up reaches
# every slot of the tracker in the cycle after the command port
if {[info exists ::env(TRACKER_FENCE_ALSO)]} {
  foreach inst [$fence_block getInsts] {
    foreach pattern [split $::env(TRACKER_FENCE_ALSO) ,] {
      if {[string match $pattern [$inst getName]]} { dict set tracker [$inst getName] $inst }
    }
  }
}
set tracker_cells [dict values $tracker]
set tracker_area 0.0
foreach inst $tracker_cells {
  set master [$inst getMaster]
  set tracker_area [expr {$tracker_area + double([$master getWidth]) * [$master getHeight] / $fence_dbu / $fence_dbu}]
}

# Size the fence in the row gap between banks 1 and 2, just east of the strip
# The fence spans the gap between the macro halos and grows east from the stack macros' west edge. Its
# width holds the tracker's cells at the set density, with a fifth more for the repairs' resizing.
set fence_density $::env(TRACKER_FENCE_DENSITY)
set fence_bottom [expr {[lindex [dict get $macro_rows 2] 1] + $halo}]
set fence_top [expr {[lindex [dict get $macro_rows 1] 0] - $halo}]
set fence_left $stack_x
set fence_width [expr {1.2 * $tracker_area / $fence_density / ($fence_top - $fence_bottom)}]
set fence_right [snap [expr {$fence_left + $fence_width}] 0.054]
puts [format "floorplan: tracker %d cells, %.0f um2, fence %.2f to %.2f by %.2f to %.2f um" \
  [llength $tracker_cells] $tracker_area $fence_left $fence_right $fence_bottom $fence_top]

# Hold the tracker's cells in the fence
set region [odb::dbRegion_create $fence_block tracker_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $fence_dbu)}] [expr {round($fence_bottom * $fence_dbu)}] \
  [expr {round($fence_right * $fence_dbu)}] [expr {round($fence_top * $fence_dbu)}]
set group [odb::dbGroup_create $region tracker_fence]
foreach inst $tracker_cells { $group addInst $inst }
