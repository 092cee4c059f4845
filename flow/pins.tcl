# Pin placement

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_core [$pin_block getCoreArea]
set pin_bottom [expr {[$pin_core yMin] / double($pin_dbu)}]
set pin_top [expr {[$pin_core yMax] / double($pin_dbu)}]
set pin_pitch [expr {($pin_top - $pin_bottom) / 4.0}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Traversal pins on the west edge, bank by bank from north to south, with the tracker's
# pins in the row gap between banks 1 and 2
set tracker_gap 6.0
set tracker_y [expr {$pin_top - 2 * $pin_pitch}]
set bank_edges [lmap bank {0 1 2 3 4} { expr {$pin_top - $bank * $pin_pitch} }]

# Follow the macro rows where the settings space them unevenly
# Each bank's pins then span its row and half of the space on each side, and the tracker's pins sit
# at the middle of the gap between banks 1 and 2.
if {[info exists ::env(ROW_SPACES)]} {
  set row_spans [lmap bank {0 1 2 3} {
    set box [[dict get [bank_macros $pin_block] $bank stack] getBBox]
    list [expr {[$box yMin] / double($pin_dbu)}] [expr {[$box yMax] / double($pin_dbu)}]
  }]
  set bank_edges [list $pin_top]
  for {set bank 1} {$bank < 4} {incr bank} {
    lappend bank_edges [expr {([lindex $row_spans [expr {$bank - 1}] 0] + [lindex $row_spans $bank 1]) / 2.0}]
  }
  lappend bank_edges $pin_bottom
  set tracker_y [lindex $bank_edges 2]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set high [expr {[lindex $bank_edges $bank] - 1.0}]
  set low [expr {[lindex $bank_edges [expr {$bank + 1}]] + 1.0}]
  if {$bank == 1} { set low [expr {$tracker_y + $tracker_gap}] }
  if {$bank == 2} { set high [expr {$tracker_y - $tracker_gap}] }
  set_io_pin_constraint -pin_names [port_names trv_b${bank}_*] -region [format "left:%.2f-%.2f" $low $high]
}
set_io_pin_constraint -pin_names [port_names trv_fetch_*] \
  -region [format "left:%.2f-%.2f" [expr {$tracker_y - $tracker_gap + 1.0}] [expr {$tracker_y + $tracker_gap - 1.0}]]

# Memory pins on the east edge
set_io_pin_constraint -pin_names [port_names mem_*] -region right:*

# Command, configuration, scan, clock and reset pins on the north edge
set_io_pin_constraint -pin_names [port_names {cmd_* apb_* scan_* clk rst_n}] -region top:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.048
