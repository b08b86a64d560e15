set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# EDGE WINDOWS
# West and east pins stay north of the switched region, whose engines reach them through their clamps in
# VDD. North pins stay east of the macros.
set region [$block findRegion VDD_SW]
set boundary [ord::dbu_to_microns [[lindex [$region getBoundaries] 0] yMax]]
set side_low [expr {$boundary + 1.0}]
set side_high [expr {$die_y1 - 1.0}]

set macros_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macros_east [expr {max($macros_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set north_low [expr {$macros_east + 2.0}]
set north_high [expr {$die_x1 - 1.0}]

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west [ports {se_* cx_* qp_*}]
set east [ports {bs_*}]
set north [ports {s_axi_* irq core_clk ctl_clk core_rst_n ctl_rst_n scan_* test_mode}]
set unassigned {}
foreach name [ports *] {
    if {$name ni [concat $west $east $north]} {
        lappend unassigned $name
    }
}
if {[llength $unassigned]} {
    error "ports without an edge: $unassigned"
}

# FROZEN PINS
# The pins were placed once, for release 1.0, and every later netlist takes them from the table at the same
# layer, place and size. Without a table the placer chooses them within the edge windows.
if {[info exists ::env(FROZEN_PINS)]} {
    set handle [open $::env(FROZEN_PINS)]
    set placed {}
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string match name,* $line]} {
            continue
        }
        lassign [split $line ,] name layer x0 y0 x1 y1
        if {$name ni [concat $west $east $north]} {
            error "frozen pin $name is no signal port of the design"
        }
        # The shape is drawn corner by corner, because a pin of an odd width in nm has no centre on the grid.
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] [ord::microns_to_dbu $x0] \
            [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        lappend placed $name
    }
    close $handle
    set missing {}
    foreach name [concat $west $east $north] {
        if {$name ni $placed} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "ports without a frozen pin: $missing"
    }
} else {
    set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $side_low $side_high]
    set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $side_low $side_high]
    set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $north_low $north_high]
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# Firm pins stay where they are in the later placement steps.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
puts [format "Pins: %d west and %d east from y %.2f to %.2f um, %d north from x %.2f to %.2f um" \
    [llength $west] [llength $east] $side_low $side_high [llength $north] $north_low $north_high]
