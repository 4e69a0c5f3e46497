# Pictures of the top level at one stage of the flow

read_db $::env(TOP_BUILD)/results/$::env(IMAGE_STAGE).odb
file mkdir $::env(TOP_BUILD)/images

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set prefix $::env(TOP_BUILD)/images/$::env(IMAGE_STAGE)

# Cells, macros and the power grid
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.15 ${prefix}_grid.png

# Cells and macros alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -resolution 0.15 ${prefix}_cells.png

# Cell density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 0.15 ${prefix}_density.png

exit
