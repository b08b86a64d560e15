# ONE CORNER
# Each corner is timed in a session of its own, so that every figure below belongs to it alone.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(TIMING_REPORT)

# CELLS
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

with_output_to_variable setup_wns { report_wns -max -digits 1 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_wns { report_wns -min -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }

set handle [open $report w]
puts $handle "Placed design at the $corner corner, ideal clocks, wires estimated from placement"
puts $handle [format "Core %.1f um2, cells %.1f um2 (taps included), macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "Cells %d without taps, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle "Setup: [string trim $setup_wns], [string trim $setup_tns], [string trim $setup_worst]"
puts $handle "Hold: [string trim $hold_wns], [string trim $hold_tns], [string trim $hold_worst]"
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
puts [exec head -5 $report]
