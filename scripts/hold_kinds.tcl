# ROUTED VIEW
# One mode at one corner, loaded and extracted as the ECO timing view does it.
source $::env(PROJECT_DIR)/flow/eco_view.tcl

proc write_hold_paths {file_name} {
    set limit [expr {[sta::endpoint_count] + 1}]
    set handle [open $file_name w]
    puts $handle "endpoint slack_ps startpoint start_clock end_clock"
    foreach path [find_timing_paths -path_delay min -endpoint_path_count 1 -group_path_count $limit] {
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        puts $handle [format "%s %.2f %s %s %s" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
    }
    close $handle
}

# EXTRACTED
write_hold_paths $::env(HOLD_PREFIX).extracted.txt

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
if {[llength $hold_buffers] == 0} {
    error "no hold buffers (hold<N>) in $::env(ECO_VIEW_DB)"
}
if {[llength [get_cells $hold_buffers]] != [llength $hold_buffers]} {
    error "[llength $hold_buffers] hold buffers in the database, [llength [get_cells $hold_buffers]] found by name"
}

# HOLD BUFFERS WITHOUT DELAY
# A second view without the buffers keeps every routed wire and takes only the cells' own delay out. OpenROAD
# has no set_annotated_delay, so the timer's own call sets each arc of the session's one scene to zero.
with_output_to_variable before { report_worst_slack -min -digits 3 }
foreach name $hold_buffers {
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
        foreach arc [$edge timing_arcs] {
            sta::set_arc_delay $edge $arc [sta::cmd_scene] all 0.0
        }
    }
}
write_hold_paths $::env(HOLD_PREFIX).zeroed.txt
sta::remove_delay_slew_annotations
with_output_to_variable after { report_worst_slack -min -digits 3 }
if {$after ne $before} {
    error "hold slack after the annotations were removed ($after) differs from that before them ($before)"
}

# PLACEMENT ESTIMATE
# The same estimate that times the design without its hold buffers, here on the design as built, so that its
# error against the extraction can be stated.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_hold_paths $::env(HOLD_PREFIX).estimated.txt

# WITHOUT HOLD BUFFERS
# remove_buffers is given the instance names as separate arguments. Given STA handles or the names as one list,
# it found none of them and went on as for an empty list, which takes out every buffer of the design, the clock
# trees included. The names are looked up first, and the count of instances after is checked against the list.
set before [llength [$block getInsts]]
remove_buffers {*}$hold_buffers
set removed [expr {$before - [llength [$block getInsts]]}]
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]]
puts "hold buffers: [llength $hold_buffers], instances removed: $removed, hold buffers left: $left"
if {$removed != [llength $hold_buffers] - $left} {
    error "remove_buffers took out $removed instances for [llength $hold_buffers] hold buffers ($left left)"
}
set handle [open $::env(HOLD_PREFIX).removed.txt w]
puts $handle "hold_buffers [llength $hold_buffers]"
puts $handle "removed $removed"
puts $handle "left $left"
close $handle

estimate_parasitics -placement
write_hold_paths $::env(HOLD_PREFIX).unbuffered.txt
