foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# GLOBAL ROUTE FOR THE MAP
# The map is drawn from OpenROAD's own global route of the same database, with the flow's layers, layer
# adjustments and obstructions over the SRAM pin edges.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE_FILE)].rpt -verbose

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 900.0}]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
gui::dump_heatmap Routing [file rootname $::env(IMAGE_FILE)].csv
