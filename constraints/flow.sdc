if {![info exists constraints_dir]} {
    set constraints_dir [file dirname [info script]]
}

# The layout flow times the functional clocks with scan_en free, so that the shift paths through the
# scan flops get hold repair. The sign-off modes hold scan_en by case analysis.
source $constraints_dir/grade.tcl
source $constraints_dir/clocks.tcl

# CLOCK PIN SKEW
# Integration was given up to 17.5 ps for ctl_clk switching earlier than core_clk and 37 ps for it switching
# later, and those skews come off the hold of the paths between the clocks. The repair reserves them: with its
# margin of 12 ps on routed wires, 6 ps more uncertainty from ctl_clk to core_clk and 25 ps more the other way
# leave at least 18 and 37 ps of hold at sign-off, which counts 8 ps.
set_clock_uncertainty -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk] 14
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk] 33

# Test mode is static in every mode and reaches the outputs only through the clamp enables. Held free, its
# port-to-port paths would need 590 ps in and 590 ps out within one core period.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/boundary.tcl

# PORT BUDGETS
set west_budget 470
set east_budget 590
set axi_budget 1060
set other_budget 590
source $constraints_dir/ports_core.tcl
source $constraints_dir/ports_ctl.tcl
source $constraints_dir/ports_test.tcl

# SCAN ENABLE
# scan_en is held at 0 in the functional modes and switches only in shift, which sign-off times at 10 ns. At
# 1.0 GHz its 590 ps budget into the clock gates' test enables failed by 40 ps in the flow's view and kept
# repair from the functional paths, so its setup is left out of this view there. At 850 MHz it meets the
# budget, and the grade's layout stays release 1.3's.
if {$grade_name eq "1ghz"} {
    set_false_path -setup -from [get_ports scan_en]
}
