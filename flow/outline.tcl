# Cells of the synthesized netlist are marked before the floorplan's timing repair adds any, so that the
# region hooks can give each added cell the domain of its connections rather than of its name.
foreach inst [[ord::get_db_block] getInsts] {
    odb::dbBoolProperty_create $inst netlist 1
}

# The clamps are marked before the floorplan's timing repair, the first that could resize them.
source $::env(FLOW_DIR)/clamps.tcl
mark_clamps

# The floorplan's timing repair runs before the flow sets its dont_use list, and would swap to any Vt.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# AREA FROM THE NETLIST
# Every flop becomes its scan twin right after the floorplan, so it is counted at that size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# CORE AND DIE
# The core holds cells and macros at the starting utilization, 1.4 times as wide as it is tall, in whole
# rows and sites. The die adds a margin of eight rows on every side for pin access. The north margin grows
# where needed, so that the bump row nearest the north edge has its whole pad on the die.
set aspect 1.4
set core_target [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_target / $core_height / $site_width)}]

# The outline was frozen with the RTL of release 1.0. Later netlists keep it, and what their own area would
# give is only reported.
if {[info exists ::env(FROZEN_CORE_ROWS)]} {
    puts [format "Outline: the netlist alone would give %d rows of %d sites" $rows $sites]
    set rows $::env(FROZEN_CORE_ROWS)
    set sites $::env(FROZEN_CORE_SITES)
    set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set margin $::env(DIE_MARGIN)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

source $::env(FLOW_DIR)/region_rows.tcl
set region_rows [region_rows $core_height $row_height 0.7]
set bump_phase [expr {$core_y0 + $region_rows * $row_height / 2.0}]
set top_bump [expr {$bump_phase + floor(($core_y1 - $bump_phase) / $::env(BUMP_PITCH)) * $::env(BUMP_PITCH)}]
set north_margin [expr {max($margin, ceil(($top_bump + $::env(BUMP_PAD) / 2.0 - $core_y1) / $row_height) * $row_height)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $north_margin}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: core %s, die %s, north margin %.2f um" $::env(CORE_AREA) $::env(DIE_AREA) $north_margin]
