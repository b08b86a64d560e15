set_thread_count $::env(TOP_THREADS)

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_ABSTRACT)
read_verilog $::env(TOP_NETLIST)
link_design cabac_quad

# FLOORPLAN
# The lower row is mirrored so that both rows face each other on their south edges, which have no pins, and
# the right column is mirrored so that every west edge faces the die edge. Columns 200.064 um and rows
# 182.346 um apart keep the bumps within 64 nm of the chip's 50 um grid (the integration notes, Power) and
# every pin of the unmirrored instances on the kit's tracks.
set column_x {9.984 210.048}
set row_y {20.022 202.368}
set die_width 402.120
set die_height 356.040
set placements {
    u_enc0 0 0 MX
    u_enc1 1 0 R180
    u_enc2 0 1 R0
    u_enc3 1 1 MY
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t

# The top holds no cells, so it keeps no rows.
foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
}

source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl

# A mirrored instance cannot have its pins of both layers on one set of tracks, because the outline is not a
# whole number of their common pitch. The router reaches a block pin only from a track, so M6 and M7 get a
# second set of tracks through the mirrored instances' pins.
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.056 -y_pitch 0.064
make_tracks M7 -x_offset 0.056 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

foreach {name column row orientation} $placements {
    place_inst -name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $orientation -status FIRM
}

# PORTS
# A port of one instance goes to the die edge nearest its pin. Where the pin faces that edge, the port is
# placed straight across on the pin's own layer and track, in the pin's size, so that the net needs no
# via. The pin placer takes the rest, and the shared inputs enter at the top edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach edge {left right top bottom} {
    set edge_ports($edge) {}
}
set straight 0
foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        lappend edge_ports(top) [$bterm getName]
        continue
    }
    set iterm [lindex $iterms 0]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [expr {[$box dx] + [$box dx] % 2}]
    set height [expr {[$box dy] + [$box dy] % 2}]
    set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    if {$edge in {left right} && [$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {$edge eq "left" ? [$die xMin] + $width / 2 : [$die xMax] - $width / 2}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -pin_size $size \
            -location [list [ord::dbu_to_microns $center] [ord::dbu_to_microns $y]]
        incr straight
    } elseif {$edge in {top bottom} && [$layer getDirection] eq "VERTICAL"} {
        set center [expr {$edge eq "bottom" ? [$die yMin] + $height / 2 : [$die yMax] - $height / 2}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -pin_size $size \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $center]]
        incr straight
    } else {
        lappend edge_ports($edge) [$bterm getName]
    }
}
puts "Top trial: $straight ports straight across from their pins"
foreach edge {left right top bottom} {
    puts "Top trial: [llength $edge_ports($edge)] more ports on the $edge edge"
    if {[llength $edge_ports($edge)] > 0} {
        set_io_pin_constraint -pin_names $edge_ports($edge) -region $edge:*
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 5

# ROUTE
# M8 and M9 stay free for the supply straps to the bumps.
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(TOP_WORK)/congestion.rpt -guide_file $::env(TOP_WORK)/route.guide \
    -verbose
detailed_route -output_drc $::env(TOP_WORK)/route_drc.rpt -verbose 1

write_def $::env(TOP_WORK)/cabac_quad_routed.def
