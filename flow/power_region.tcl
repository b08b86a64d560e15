set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set end_extension [ord::microns_to_dbu 0.7]

# SWITCHED SUPPLY
set switched_net [$block findNet VDD_SW]
if {$switched_net eq "NULL"} {
    set switched_net [odb::dbNet_create $block VDD_SW]
}
$switched_net setSpecial
$switched_net setSigType POWER

# REGION
# A band along the south edge, about 38% of the core height. Its height is whole rows plus 0.7 um at each
# end, so that its outer rails are not cut at a row edge and keep their vias.
source $::env(FLOW_DIR)/region_rows.tcl
set rows [region_rows [expr {[$core yMax] - [$core yMin]}] $row_height $end_extension]
set region_x0 [$core xMin]
set region_x1 [$core xMax]
set region_y0 [expr {[$core yMin] - $end_extension}]
set region_y1 [expr {[$core yMin] + $rows * $row_height + $end_extension}]

set region [odb::dbRegion_create $block VDD_SW]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
set group [odb::dbGroup_create $region VDD_SW]

# The row that the region's north edge cuts would have its lower rail on VDD_SW and its upper on VDD.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $region_y1 && [$box yMax] > $region_y1} {
        puts "Power region: row [$row getName] removed at the domain boundary"
        odb::dbRow_destroy $row
    }
}

# MEMBERS
# Engines 2 and up, found by their instance path; the clamp wrappers beside them stay on VDD. Only cells of
# the netlist (marked before the floorplan's repair) are placed by name; the cells that repair has added
# since are given the domain of their connections by the region hook below.
set members 0
set macros 0
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst netlist] eq "NULL"} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_engine\[(\d+)\]\.u_engine\.} $name -> engine] || $engine < 2} {
        continue
    }
    $group addInst $inst
    incr members
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
puts [format "Power region: %.3f %.3f %.3f %.3f um, %d rows plus 0.7 um at each end, %d instances (%d macros)" \
    [ord::dbu_to_microns $region_x0] [ord::dbu_to_microns $region_y0] \
    [ord::dbu_to_microns $region_x1] [ord::dbu_to_microns $region_y1] $rows $members $macros]
if {$members == 0} {
    error "no instance of a switched engine found"
}
