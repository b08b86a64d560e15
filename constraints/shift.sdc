if {![info exists constraints_dir]} {
    set constraints_dir [file dirname [info script]]
}

set core_period 10000
set ctl_period 10000
source $constraints_dir/clocks.tcl

# SCAN SHIFT MODE
# Scan enable selects the chains and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Test mode releases the clamps, so chains through the switched engines shift too.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/boundary.tcl

# PORT BUDGETS
set west_budget 3000
set east_budget 3000
set axi_budget 3000
set other_budget 3000
source $constraints_dir/ports_core.tcl
source $constraints_dir/ports_ctl.tcl
source $constraints_dir/ports_test.tcl
