# Placement pictures

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set image_dir $::env(IMAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $flow_dir/3_place.def

# Frame the die, since a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Show cells and macros without the supply wires and pin labels
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Draw at a width at which every cell shows; the picture is shrunk afterwards
save_image -area $area -width 1000 $flow_dir/placement_full.png

# Draw the placement density map over the same view
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width 500 $image_dir/placement_density.png
puts "images: written to $image_dir"
