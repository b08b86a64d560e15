# SPARES BY QUERY
# A spare is found by what it is, not by its name: a cell whose every input is on a tie cell's net and whose
# outputs drive nothing, together with the tie cells that feed only such cells. check_spares, called after
# every stage that repairs or places, stops the flow if the count that spare_cells.tcl recorded has changed
# or a spare has lost its dont_touch mark.

proc tie_cell {inst} {
    string match TIE* [[$inst getMaster] getName]
}

proc spare_cell {inst} {
    if {[tie_cell $inst] || ![string match CORE* [[$inst getMaster] getType]]} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return 0
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [tie_cell [$other getInst]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                return 0
            }
            incr inputs
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    expr {$inputs > 0}
}

# Returns the spare cells and their tie cells, as one list of instances.
proc find_spares {} {
    set block [ord::get_db_block]
    set spares {}
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {![spare_cell $inst]} {
            continue
        }
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        dict set ties [[$other getInst] getName] [$other getInst]
                    }
                }
            }
        }
    }
    dict for {name tie} $ties {
        set only_spares 1
        foreach output [$tie getITerms] {
            if {![$output isOutputSignal]} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm getInst] ne $tie && [lsearch -exact $spares [$iterm getInst]] < 0} {
                    set only_spares 0
                }
            }
        }
        if {$only_spares} {
            lappend spares $tie
        }
    }
    return $spares
}

proc check_spares {} {
    set block [ord::get_db_block]
    set recorded [odb::dbIntProperty_find $block spare_cells]
    if {$recorded eq "NULL"} {
        error "spares: the database records no spare cells"
    }
    set spares [find_spares]
    set faults {}
    foreach inst $spares {
        if {![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] (dont_touch 0)"
        }
    }
    if {[llength $spares] != [$recorded getValue]} {
        lappend faults "[llength $spares] found, [$recorded getValue] placed"
    }
    if {[llength $faults]} {
        error "spares: [join $faults {, }]"
    }
    puts "Spares: [llength $spares] spare and tie cells, all dont_touch"
}
