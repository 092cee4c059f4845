# Bank macro placement

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros [bank_macros $block]
if {[dict size $macros] != 4} {
  error "floorplan: expected four banks of macros, found [dict size $macros]"
}
set sample [dict get $macros 0 stack]
set macro_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]

# Share the width left beside the three macro columns as west strip 30, word channel 22 and east region 40
set free_width [expr {$core_right - $core_left - 3 * $macro_width}]
set strip_width [expr {$free_width * 30.0 / 92.0}]
set channel_width [expr {$free_width * 22.0 / 92.0}]
set row_pitch [expr {($core_top - $core_bottom) / 4.0}]

# Snap x to the M5 pitch and the site, y to the M4 pitch and the rows, so that macro pins sit on tracks
proc snap {value step} { expr {round($value / $step) * $step} }

# Take the region widths from the settings where given
# The compact derivative sizes its west strip and word channel from A0's measured cell area per
# region, and the east region takes the rest.
if {[info exists ::env(REGION_WIDTHS)]} {
  lassign [split $::env(REGION_WIDTHS) ,] strip_width channel_width
}
set stack_x [snap [expr {$core_left + $strip_width}] 0.432]
set ray_x [expr {$stack_x + $macro_width}]
set state_x [snap [expr {$ray_x + $macro_width + $channel_width}] 0.432]
puts [format "floorplan: strip %.1f um, channel %.1f um, east region %.1f um, row pitch %.1f um" \
  [expr {$stack_x - $core_left}] [expr {$state_x - $ray_x - $macro_width}] \
  [expr {$core_right - $state_x - $macro_width}] $row_pitch]

# Place banks 0 to 3 from north to south: stack R0 facing the strip, ray MY back to back
# with it facing the word channel, state R0 facing the channel from the east
# The settings may give the space above each bank's macro row instead, from north to south; the
# last bank's row then takes what is left below it.
set row_spaces {}
if {[info exists ::env(ROW_SPACES)]} { set row_spaces [split $::env(ROW_SPACES) ,] }
set macro_rows {}
set row_top $core_top
for {set bank 0} {$bank < 4} {incr bank} {
  if {[llength $row_spaces]} {
    set y [snap [expr {$row_top - [lindex $row_spaces $bank] - $macro_height}] 2.16]
    set row_top $y
  } else {
    set row_top [expr {$core_top - $bank * $row_pitch}]
    set y [snap [expr {$row_top - ($row_pitch + $macro_height) / 2.0}] 2.16]
  }
  dict set macro_rows $bank [list $y [expr {$y + $macro_height}]]
  foreach {role x orient} [list stack $stack_x R0 ray $ray_x MY state $state_x R0] {
    set inst [dict get $macros $bank $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs, cut from the rows: a band in front of each pin face, where about 520 pins
# escape on M4, and a halo above and below each macro row
set pin_band 3.24
set halo 2.16
