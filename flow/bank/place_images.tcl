# Pictures of the placed bank

set build build/bank/$::env(VARIANT)
read_db $build/results/3_place.odb
file mkdir $build/images

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Placement with the power grid
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.08 $build/images/placed_grid.png

# Placement alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -resolution 0.08 $build/images/placed_cells.png

exit
