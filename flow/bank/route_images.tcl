# Pictures of the routed bank

set build build/bank/$::env(VARIANT)
read_db $::env(IMAGE_ODB)
file mkdir $build/images

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Routing with the power grid
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.08 $build/images/routed.png

# Clock tree alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.08 $build/images/routed_clock.png

exit
