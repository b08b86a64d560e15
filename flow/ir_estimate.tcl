# TYPICAL CORNER
# The drop is estimated where sign-off judges it, at the typical corner, on the placed database.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis. layer_rc.tcl sets the values of
# the platform's extraction rules.
source $::env(FLOW_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set supply 0.7
set limit_pct 2.4
set report_file $::env(IR_REPORT)

# CURRENT
# Cells draw what report_power gives with every data net toggling IR_ACTIVITY times a core clock period
# and the clocks at their own rate. There is no clock tree yet, so its buffers are not counted. The SRAMs
# draw the specification's power at the 1x workload, in place of the placeholder power of the kit's views.
set activity $::env(IR_ACTIVITY)
set_power_activity -global -activity $activity
set sram_power {fakeregfile_128x64 1.6e-3 fakeregfile_64x64 1.2e-3 fakeram_256x64 2.0e-3}
set macro_total 0.0
set macro_rails [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set power [dict get $sram_power $master]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set macro_total [expr {$macro_total + $power}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
                set rail [[$iterm getNet] getName]
                set before [expr {[dict exists $macro_rails $rail] ? [dict get $macro_rails $rail] : 0.0}]
                dict set macro_rails $rail [expr {$before + $power}]
            }
        }
    }
}
# Before the tree, each clock gate drives all of its registers and would draw their clock net's switching
# power at one point. That share is handed to the registers themselves, as the tree's leaf buffers will
# spread it, so that the estimate shows the grid rather than an ideal net.
set scene [sta::cmd_scene]
array set moved {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set switching [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 1]
    set sinks {}
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm getInst] ne $inst && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks [$iterm getInst]
        }
    }
    set moved($inst) [expr {[info exists moved($inst)] ? $moved($inst) - $switching : -$switching}]
    foreach sink $sinks {
        set share [expr {$switching / [llength $sinks]}]
        set moved($sink) [expr {[info exists moved($sink)] ? $moved($sink) + $share : $share}]
    }
}
foreach {inst change} [array get moved] {
    set own [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $change}]
}
set cell_total [lindex [sta::design_power $scene] 3]
puts [format "Cell power %.2f mW, SRAM power %.2f mW" [expr {1e3 * $cell_total}] [expr {1e3 * $macro_total}]]

# SOURCES
# Each net is fed over its own bump pads, at their full size on M9.
set sources [dict create]
set handle [open $::env(RESULTS_DIR)/bumps.csv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] x y net pad
    dict lappend sources $net [list $x $y $pad]
}
close $handle

# DROP
set lines [list [format "%-8s %6s %10s %10s %8s %6s" net bumps power_mW worst_mV drop_pct limit]]
foreach net {VDD VDD_SW VSS} {
    set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
    set source_file $::env(OBJECTS_DIR)/ir_$net.src
    set handle [open $source_file w]
    foreach bump [dict get $sources $net] {
        lassign $bump x y pad
        puts $handle "$x, $y, $pad, $volts"
    }
    close $handle

    set voltage_file $::env(OBJECTS_DIR)/ir_$net.csv
    with_output_to_variable report {
        analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
    }
    puts $report
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> power] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
        error "no drop figures in the report for $net"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit_pct ? "met" : "missed"}]
    lappend lines [format "%-8s %6d %10.2f %10.2f %8.2f %6s" $net [llength [dict get $sources $net]] \
        [expr {1e3 * $power}] [expr {1e3 * $worst}] $percent $verdict]
}

set handle [open $report_file w]
puts $handle [format "Cells %.2f mW at activity %s, SRAMs %.2f mW, supply %.2f V, limit %.1f%% of the supply" \
    [expr {1e3 * $cell_total}] $activity [expr {1e3 * $macro_total}] $supply $limit_pct]
puts $handle "SRAMs by rail:[join [lmap {net power} $macro_rails {format { %s %.2f mW} $net [expr {1e3 * $power}]}] ,]"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
