set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set inside [ord::microns_to_dbu 0.120]
set outside [ord::microns_to_dbu 0.072]

# M5 OVER THE SRAM PIN EDGES
# The router dropped vias from M5 tracks just inside an SRAM pin edge and jogged into the pin on M4, up
# against the first supply stripe (3 markers at ctx0). M5 is obstructed over a strip along each pin edge,
# so that every pin is reached on M4 from its channel. The pins face west in R0 and east in MY. The flow
# deletes routing obstructions before it writes the final DEF.
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {
            set x0 [expr {[$box xMin] - $outside}]
            set x1 [expr {[$box xMin] + $inside}]
        }
        MY {
            set x0 [expr {[$box xMax] - $inside}]
            set x1 [expr {[$box xMax] + $outside}]
        }
        default {
            error "[$inst getName] stands in [$inst getOrient], whose pin edge is not known"
        }
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    incr strips
}
puts "Pin edges: M5 obstructed along $strips SRAM pin edges"
