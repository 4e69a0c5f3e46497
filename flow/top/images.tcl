# Pictures of the top level at one stage of the flow

read_db $::env(TOP_BUILD)/results/$::env(IMAGE_STAGE).odb

# IMAGE_OUT sends the pictures elsewhere, so that a database can be drawn again without
# touching the build's own images.
if {[info exists ::env(IMAGE_OUT)]} {
  set folder $::env(IMAGE_OUT)
} else {
  set folder $::env(TOP_BUILD)/images
}
file mkdir $folder

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set prefix $folder/$::env(IMAGE_STAGE)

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
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Clock tree over the cells
# The supply nets stay hidden from the pictures above, and M8 and M9 hold only the power mesh.
# The GUI draws no cell that is smaller than a pixel, so 0.25 um per pixel keeps the 0.27 um
# rows visible.
if {$::env(IMAGE_STAGE) != "3_place"} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      gui::highlight_net [$net getName] 0
    }
  }
  save_image -area $area -resolution 0.25 ${prefix}_clock.png
  gui::clear_highlights -1
}

# Routing congestion
# The map is drawn from the database without a new global route. GUI-0066 is printed before
# the first draw fills it.
if {$::env(IMAGE_STAGE) == "5_1_grt"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 1200 ${prefix}_congestion.png
}

exit
