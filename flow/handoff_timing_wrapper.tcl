# WRAPPER TIMING
# The block's model under the hand-off SDC, each pin a port of the wrapper, timed as the flat netlist is.
foreach lib $::env(HANDOFF_CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_TOP)
source $::env(HANDOFF_WRAPPER_CONSTRAINTS)
set_operating_conditions -analysis_type on_chip_variation
sta::find_requireds

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# PORT FIGURES
# The same figures as the flat timing gives: required times at inputs, arrivals at outputs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        dict set clock_ports [get_full_name $pin] 1
    }
}
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
        continue
    }
    set pin [sta::get_port_pin_error port $port]
    set vertex [lindex [$pin vertices] 0]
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
            lappend lines [join [list $kind $name [ps [$path required]] [ps [$path slack]]] \t]
        }
    } else {
        foreach {side kind} {max late min early} {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path eq "NULL" || abs([$path arrival]) > 1e-6} {
                continue
            }
            lappend lines [join [list $kind $name [ps [$path arrival]] [ps [[sta::vertex_worst_slack_path $vertex $side] slack]]] \t]
        }
    }
}
set handle [open $::env(HANDOFF_FIGURES).part w]
puts $handle [join $lines \n]
close $handle
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
