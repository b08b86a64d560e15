# FLAT TIMING OF ONE MODE AND CORNER
# The routed netlist is timed as sign-off times it: the committed constraints with the tree built, clocks
# propagated, on-chip variation, and the parasitics read again after the SDC.
set mode $::env(HANDOFF_MODE)
set timing_corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set database $::env(HANDOFF_DB)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
suppress_message STA 1212
source $::env(PROJECT_DIR)/flow/view_libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $database/6_final.v
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set constraints_dir $::env(PROJECT_DIR)/constraints
cd $::env(PROJECT_DIR)
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)
sta::find_requireds

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# MEAN CLOCK ARRIVAL
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines [join [list arrival $name [format %.3f [mean_clock_arrival $name]]] \t]
}

# SRAM REACH
# Ports whose paths meet an SRAM data pin are flagged, since those figures rest on typical-only views.
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} {
            lappend sram_pins $pin
        }
    }
}
set sram_ports {}
if {[llength $sram_pins]} {
    foreach pin [concat [get_fanin -to $sram_pins -startpoints_only -flat] \
                        [get_fanout -from $sram_pins -endpoints_only -flat]] {
        dict set sram_ports [get_full_name $pin] 1
    }
}

# PORT FIGURES
# An input's figures are its required times (latest for setup, earliest for hold), an output's are its
# arrivals (late and early), all against the clock edge at the block's clock port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        dict set clock_ports [get_full_name $pin] 1
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
        continue
    }
    set pin [sta::get_port_pin_error port $port]
    set vertex [lindex [$pin vertices] 0]
    set sram [dict exists $sram_ports $name]
    if {[sta::pin_direction $pin] eq "input"} {
        foreach {side kind} {max setup min hold} {
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL" || abs([$path slack]) > 1e-6} {
                continue
            }
            # An unread input still gets a worst path, with a required time of exactly 0 and nothing at its end.
            if {[$path required] == 0 && ![llength [find_timing_paths -from $pin -path_delay $side]]} {
                continue
            }
            lappend lines [join [list $kind $name [ps [$path required]] [ps [$path slack]] $sram] \t]
        }
    } else {
        foreach {side kind} {max late min early} {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path eq "NULL" || abs([$path arrival]) > 1e-6} {
                continue
            }
            set slack [sta::vertex_worst_slack_path $vertex $side]
            lappend lines [join [list $kind $name [ps [$path arrival]] [ps [$slack slack]] $sram] \t]
        }
    }
}

# OUTPUT
# The constraints as read, with their reference pins, feed the SDC generator.
write_sdc -no_timestamp -digits 4 $work/$mode.$timing_corner.effective.sdc
set figures $work/$mode.$timing_corner.flat.tsv
set handle [open $figures.part w]
puts $handle [join $lines \n]
close $handle
file rename -force $figures.part $figures
