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
for {set bank 0} {$bank < 4} {incr bank} {
  set high [expr {$pin_top - $bank * $pin_pitch - 1.0}]
  set low [expr {$pin_top - ($bank + 1) * $pin_pitch + 1.0}]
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
