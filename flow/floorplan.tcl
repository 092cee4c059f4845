# Chebec-RSU floorplan

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $flow_dir/1_synth.v
link_design chebec_rsu
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core at 48% utilization, 1.5 times taller than wide
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Size for the standard-cell area of the layout, not the synthesized one. The scan swap, taps and the
# placement's slew buffers take it to 1.32 times the synthesized area, and the clock tree and hold repair
# to about 1.42 (runs/), so 1.34 keeps both the placed and the routed design near 48%.
set area_growth 1.34
set utilization 0.48
set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set site_width 0.054
set core_width [expr {ceil(sqrt($core_area / 1.5) / $site_width) * $site_width}]
# Round the height to eight rows, a multiple of the M4 pitch too, so that the macro rows stay on it
set core_height [expr {ceil(1.5 * $core_width / 2.16) * 2.16}]

# Take a fixed outline where the settings give one
# The compact derivative's core is derived in the specification from A0's routed area, not from
# the synthesized one, and its height is whole rows rounded down so that the die keeps its limit.
if {[info exists ::env(CORE_SIZE)]} {
  lassign [split $::env(CORE_SIZE) ,] core_width core_height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Keep a margin of whole rows between die and core for the pins
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

# Macros, keep-outs and pins
source flow/macros.tcl
source flow/pins.tcl

# Cut the rows around the macros and place taps within the kit's distance. Rows stop
# beyond the macro grid's halo, so that every rail beside a macro still meets a core strap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_band -halo_width_y $halo

# Power grid
source flow/pdn.tcl

# Scan flops
source flow/scan_swap.tcl

# Fence the fetch-order tracker where the settings ask for it
# The scan swap makes new flops, so the fence is drawn after it.
if {[info exists ::env(TRACKER_FENCE_DENSITY)]} {
  source flow/tracker_fence.tcl
}

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
puts "floorplan: written $flow_dir/2_floorplan.odb"
