set block [ord::get_db_block]
set region [$block findRegion VDD_SW]
set group [lindex [$region getGroups] 0]

proc switched {inst group} {
    set owner [$inst getGroup]
    expr {$owner ne "NULL" && [$owner getName] eq [$group getName]}
}

proc netlist_cell {inst} {
    expr {[odb::dbBoolProperty_find $inst netlist] ne "NULL"}
}

# NEW CELLS
# Repair and placement can add cells that join no group. Each one takes the domain of the cell that drives
# it (a tie cell that of its loads), so that a buffer on a switched net stays inside the region. A cell fed
# from a port stays on VDD, as port buffers must.
set added 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[netlist_cell $inst] || [switched $inst $group] || ![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        set drivers {}
        set loads {}
        set from_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
                set from_port 1
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend drivers $other_inst
                } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend loads $other_inst
                }
            }
        }
        if {$from_port} {
            continue
        }
        set joins 0
        if {[llength $drivers]} {
            set joins [switched [lindex $drivers 0] $group]
        } elseif {[llength $loads]} {
            set joins 1
            foreach load $loads {
                set joins [expr {$joins && [switched $load $group]}]
            }
        }
        if {$joins} {
            $group addInst $inst
            incr added
            set changed 1
        }
    }
}
puts "Region groups: $added new cells joined VDD_SW"
