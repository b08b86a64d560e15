set_thread_count $::env(TOP_THREADS)

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_ABSTRACT)
read_verilog $::env(TOP_NETLIST)

# FLOORPLAN
# The trial's own file gives the top's name and die, the instances' origins and orientations, and for a
# chip's slots their boxes and the bump grid.
source $::env(TOP_FLOORPLAN)
link_design $top_name

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t

# The top holds no cells, so it keeps no rows.
foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
}

source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl

foreach {name column row orientation} $placements {
    place_inst -name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $orientation -status FIRM
}

# TRACKS THROUGH MIRRORED PINS
# The router reaches a block pin only from a track of the pin's layer. An outline that is not a whole number
# of a layer's pitch puts a mirrored instance's pins off the kit's tracks, so each such layer gets one more set
# of tracks through them, across the pins' direction only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set track_offsets [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        dict lappend track_offsets [$layer getName] $position
    }
}
foreach layer_name [lsort [dict keys $track_offsets]] {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set step [expr {$horizontal ? $y_step : $x_step}]
    set kit_offset [expr {($horizontal ? $y_origin : $x_origin) % $step}]
    set offsets {}
    foreach position [dict get $track_offsets $layer_name] {
        set offset [expr {$position % $step}]
        if {$offset != $kit_offset && $offset ni $offsets} {
            lappend offsets $offset
        }
    }
    foreach offset [lsort -integer $offsets] {
        if {$horizontal} {
            set y_offset $offset
            set x_offset [expr {$x_origin % $x_step}]
        } else {
            set x_offset $offset
            set y_offset [expr {$y_origin % $y_step}]
        }
        puts "Top trial: $layer_name tracks through mirrored pins at offset [ord::dbu_to_microns $offset]"
        make_tracks $layer_name -x_offset [ord::dbu_to_microns $x_offset] -x_pitch [ord::dbu_to_microns $x_step] \
            -y_offset [ord::dbu_to_microns $y_offset] -y_pitch [ord::dbu_to_microns $y_step]
    }
}

# SLOTS
# Written for the trial's check, which holds each die to its slot and the bumps to the chip's grid.
set handle [open $::env(TOP_WORK)/floorplan.txt w]
puts $handle "bump_grid $bump_grid"
foreach {name slot} $slots {
    puts $handle "slot $name $slot"
}
close $handle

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

write_def $::env(TOP_WORK)/${top_name}_routed.def
