set_thread_count 4
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# The functional mode with the tree built and derates taken off, as the clock report times the tree.
set constraints_dir [file normalize constraints]
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# TREE WALK
# Every cell of each tree with its level (cells above it, the port's loads at level 1), the gate above it if
# any and its parent, then every sink with the cell that drives it and its rising arrivals in ps.
set cells [open $::env(TREE_FILE) w]
puts $cells "clock name master level gate parent"
set sinks [open $::env(SINK_FILE) w]
puts $sinks "clock kind pin driver gate late early"
set reached [dict create]
foreach clock {core_clk ctl_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no port $clock"
    }
    set queue [list [list [$port getNet] 0 - $clock]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level gate parent
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin_name eq "CLK")} {
                puts $cells [format "%s %s %s %d %s %s" $clock $name $master [expr {$level + 1}] $gate $parent]
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                set below [expr {[string match ICG* $master] ? $name : $gate}]
                lappend queue [list [[$inst findITerm $output] getNet] [expr {$level + 1}] $below $name]
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[[$inst getMaster] isSequential] && $pin_name eq "CLK"} {
                set kind flop
            } else {
                error "clock $clock reaches $name/$pin_name ($master), which is neither tree nor sink"
            }
            dict set reached $name 1
            set pin [get_pins $name/$pin_name]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            puts $sinks [format "%s %s %s %s %s %s %s" $clock $kind $name/$pin_name $parent $gate \
                [expr {$late eq "" ? "none" : $late}] [expr {$early eq "" ? "none" : $early}]]
        }
    }
}

# Registers that no clock tree reaches, with the net on their clock pin.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [dict exists $reached [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [expr {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "-" : [[$clock_pin getNet] getName]}]
    puts $sinks [format "- unclocked %s/CLK %s - none none" [$inst getName] $net]
}
close $cells
close $sinks

# POWER
# Per-instance power of the tree's cells in the activity window, where an activity file is given.
if {$::env(VCD_FILE) eq ""} {
    exit
}
read_vcd -scope $::env(VCD_SCOPE) -nets -begin_time $::env(WINDOW_BEGIN) -end_time $::env(WINDOW_END) $::env(VCD_FILE)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "activity annotation report not understood"
}
with_output_to_variable groups { report_power -digits 6 }
puts $groups

# The names keep the database's escapes, so the lines are split rather than read as lists.
set names {}
set handle [open $::env(TREE_FILE)]
gets $handle
while {[gets $handle line] >= 0} {
    lappend names [lindex [split $line " "] 1]
}
close $handle
set tree [get_cells $names]
if {[llength $tree] != [llength $names]} {
    error "[llength $names] tree cells listed, [llength $tree] found"
}
with_output_to_variable rows { report_power -instances $tree -digits 6 }

set handle [open $::env(POWER_FILE) w]
puts $handle "annotated $annotated"
puts $handle "unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups -> internal switching leakage total]} {
        error "no $group row in the power report"
    }
    puts $handle "group [string tolower $group] $internal $switching $leakage $total"
}
puts $handle "instances"
puts $handle $rows
close $handle
