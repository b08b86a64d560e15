# CLAMPS
# The clamps are found by query, not by name: every cell that the UPF's isolation signals reach through
# buffers and inverters. Each must be the UPF's clamp cell. mark_clamps sets dont_touch on them (and on the
# enable gates), so that no repair, Vt swap or ECO resizes, swaps or removes a clamp; the mark is kept in
# the database and so holds through every later stage. check_clamps, called after each stage that repairs,
# stops the flow if any clamp has lost its cell or its mark. Buffers on a clamp's nets stay allowed: the
# region hooks give those on its switched input VDD_SW, and those on its output stay on VDD.

proc upf_isolation {} {
    set handle [open $::env(PROJECT_DIR)/power/cabac_enc.upf]
    set text [read $handle]
    close $handle
    set signals [regexp -all -inline -- {-isolation_signal\s+\{?([^\s\}]+)} $text]
    set cells [regexp -all -inline -- {use_interface_cell\s[^\n]*-lib_cells\s+\{?(\w+)} $text]
    set signal_list {}
    foreach {match signal} $signals {
        lappend signal_list $signal
    }
    set cell_list {}
    foreach {match cell} $cells {
        lappend cell_list $cell
    }
    if {![llength $signal_list] || [llength [lsort -unique $cell_list]] != 1} {
        error "clamps: the UPF names [llength $signal_list] isolation signals and clamp cells {$cell_list}"
    }
    list $signal_list [lindex $cell_list 0]
}

# An instance of the netlist may carry its hierarchy with escaped brackets.
proc find_inst_named {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Returns the enable gates and the clamps, as two lists of instances.
proc find_clamps {} {
    set block [ord::get_db_block]
    lassign [upf_isolation] signals clamp_cell
    set gates {}
    set clamps {}
    foreach signal $signals {
        lassign [split $signal /] inst_name pin
        set gate [find_inst_named $block $inst_name]
        if {$gate eq "NULL"} {
            error "clamps: no isolation enable gate $inst_name"
        }
        lappend gates $gate
        set nets [list [[$gate findITerm $pin] getNet]]
        set seen [dict create]
        set found 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } else {
                    lappend clamps $inst
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "clamps: $signal reaches no clamp"
        }
    }
    list $gates $clamps $clamp_cell
}

proc mark_clamps {} {
    lassign [find_clamps] gates clamps clamp_cell
    foreach inst [concat $gates $clamps] {
        $inst setDoNotTouch 1
    }
    check_clamps
}

proc check_clamps {} {
    lassign [find_clamps] gates clamps clamp_cell
    set faults {}
    foreach inst $clamps {
        set master [[$inst getMaster] getName]
        if {$master ne $clamp_cell || ![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] ($master, dont_touch [$inst isDoNotTouch])"
        }
    }
    foreach inst $gates {
        if {![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] (enable gate, dont_touch 0)"
        }
    }
    if {[llength $faults]} {
        error "clamps: [llength $faults] clamps changed or unmarked: [join [lrange $faults 0 9] {, }]"
    }
    puts "Clamps: [llength $clamps] clamps of $clamp_cell and [llength $gates] enable gates, all dont_touch"
}
