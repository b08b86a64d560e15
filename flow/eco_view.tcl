# ECO TIMING VIEW
# One mode at one corner in a session of its own, as sign-off times the layout: the mode's own constraints
# with the tree built (scan_en and test_mode held, port budgets from the mean clock arrival), clocks
# propagated, derates from the constraints and parasitics extracted with the flow's rules and read back from
# SPEF. The earlier view, with the flow's SDC, both corners and no SPEF read back, saw no wires at all and
# read hold 53 ps worse than sign-off.
source $::env(PROJECT_DIR)/flow/view_libraries.tcl
if {[file extension $::env(ECO_VIEW_DB)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(ECO_VIEW_DB)
} else {
    read_db $::env(ECO_VIEW_DB)
}

source $::env(PROJECT_DIR)/flow/via_resistance.tcl

# The timer reads the extraction back from its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_VIEW_SPEF)
write_spef $spef
read_spef $spef

# The reference pins of the port budgets are chosen from the arrivals with wires, so the constraints are
# read after the parasitics, and the parasitics again after the constraints' loads.
set ::clock_tree_built 1
set constraints_dir $::env(PROJECT_DIR)/constraints
if {[info exists ::env(ECO_VIEW_CONSTRAINTS)] && $::env(ECO_VIEW_CONSTRAINTS) ne ""} {
    set constraints_dir $::env(ECO_VIEW_CONSTRAINTS)
}
read_sdc $constraints_dir/$::env(ECO_VIEW_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

