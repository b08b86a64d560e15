read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_ABSTRACT)
read_def $::env(TOP_DEF)

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Routed top: the top's wires on M2 to M7 over the instance outlines, without the abstracts' obstructions,
# which would cover each instance.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# save_image writes nothing offscreen unless it is given both the area and the resolution.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 900.0}]
save_image -area $area -resolution $resolution $::env(TOP_IMAGE)
