# Final views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)

# Load the routed design
read_db $flow_dir/5_route.odb

set block [ord::get_db_block]
set stem $flow_dir/6_final

# Write the layout and netlist
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd ${stem}_pg.v

# Count cells and threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area
