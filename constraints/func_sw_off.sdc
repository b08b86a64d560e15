if {![info exists constraints_dir]} {
    set constraints_dir [file dirname [info script]]
}

source $constraints_dir/grade.tcl
source $constraints_dir/clocks.tcl

# FUNCTIONAL MODE WITH VDD_SW OFF
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so each clamp follows its isolation register alone.
set_case_analysis 0 [get_ports test_mode]
# VDD_SW is off, so every switched engine is isolated and its clamped outputs hold 0. No path out of the
# unpowered logic is timed.
set_case_analysis 1 [get_pins {g_engine[*].u_iso.u_enable_gate/Y}]

source $constraints_dir/boundary.tcl

# PORT BUDGETS
set west_budget 470
set east_budget 590
set axi_budget 1060
set other_budget 590
source $constraints_dir/ports_core.tcl
source $constraints_dir/ports_ctl.tcl
source $constraints_dir/ports_test.tcl
