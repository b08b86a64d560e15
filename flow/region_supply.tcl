set block [ord::get_db_block]
set region [$block findRegion VDD_SW]
set switched [$block findNet VDD_SW]
set area [lindex [$region getBoundaries] 0]
set group_name [[lindex [$region getGroups] 0] getName]

# SWITCHED SUPPLY PINS
# Global connection puts every VDD pin on VDD, and add_global_connection -region joins nothing, so the
# switched cells are moved to VDD_SW here after every step that connects supplies. The connection is made
# here first, so that cells added since the last one (scan buffers and clamps, repair and tree buffers) are
# never left without supply pins.
global_connect
set members 0
set moved 0
set strays 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set member [expr {$group ne "NULL" && [$group getName] eq $group_name}]
    set box [$inst getBBox]
    set inside [expr {[$inst isPlaced] && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
                      && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}]
    if {$member && [$inst isPlaced] && !$inside} {
        incr strays
    }
    if {!$member && !$inside} {
        continue
    }
    incr members

    # A dont_touch spare's supply pin may be moved, so its mark is lifted for that and set again.
    set kept [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "POWER"} {
            continue
        }
        if {[$iterm getNet] ne $switched} {
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $switched
            incr moved
        }
    }
    $inst setDoNotTouch $kept
}

set on_switched 0
foreach iterm [$switched getITerms] {
    incr on_switched
}
puts "Region supply: $members instances in VDD_SW, $moved supply pins moved there, $on_switched pins on VDD_SW"
if {$strays > 0} {
    error "$strays instances of VDD_SW are placed outside its region"
}

# Every stage that connects supplies ends here, so the clamps are checked here too.
source $::env(FLOW_DIR)/clamps.tcl
check_clamps

# Spares are placed after global placement, so the grid's stage has none yet.
source $::env(FLOW_DIR)/spares.tcl
if {![info exists ::before_spares]} {
    check_spares
}
