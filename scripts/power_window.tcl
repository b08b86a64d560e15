foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# CONSTRAINTS
# The functional mode's constraints. Once the tree is built, its clocks are propagated.
set constraints_dir [file normalize constraints]
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $constraints_dir/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) -nets -begin_time $::env(WINDOW_BEGIN) -end_time $::env(WINDOW_END) $::env(VCD_FILE)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "activity annotation report not understood"
}

# POWER
with_output_to_variable groups { report_power -digits 4 }
puts $groups
set handle [open $::env(POWER_REPORT) w]
puts $handle "annotated $annotated"
puts $handle "unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups -> internal switching leakage total]} {
        error "no $group row in the power report"
    }
    puts $handle "[string tolower $group] $internal $switching $leakage $total"
}
close $handle
