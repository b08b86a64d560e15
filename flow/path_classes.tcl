# SETUP PATHS BY ENDPOINT
# One mode at the slow corner. The stage is read from the database's name, as the flow's own scripts do it, and
# a DEF without one is taken as routed. A routed DEF is loaded and extracted as in the ECO timing view. An
# earlier stage is timed on the estimates of that stage, with ideal clocks before the tree and propagated
# ones after it.
set mode $::env(CLASS_MODE)
set database $::env(CLASS_DB)
set def [expr {[file extension $database] eq ".def"}]
set constraints_dir $::env(PROJECT_DIR)/constraints
if {[info exists ::env(ECO_VIEW_CONSTRAINTS)] && $::env(ECO_VIEW_CONSTRAINTS) ne ""} {
    set constraints_dir $::env(ECO_VIEW_CONSTRAINTS)
}
set threshold 150.0
if {[info exists ::env(CLASS_SLACK_MAX)]} {
    set threshold $::env(CLASS_SLACK_MAX)
}
if {![regexp {^([0-9])_} [file tail $database] match stage]} {
    if {!$def} {
        error "no stage number at the start of [file tail $database]"
    }
    set stage 6
}

if {$def && $stage >= 5} {
    set ::env(ECO_VIEW_DB) $database
    set ::env(ECO_VIEW_MODE) $mode
    source $::env(PROJECT_DIR)/flow/eco_view.tcl
    set parasitics extracted
    set clocks propagated
} else {
    source $::env(PROJECT_DIR)/flow/view_libraries.tcl
    if {$def} {
        foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$stage >= 5} {
        if {![grt::have_routes]} {
            error "$database holds no global routes, so time the routed layout from its DEF"
        }
        set parasitics global_routing
    } else {
        set parasitics placement
    }

    # The port budgets take their reference pins from the arrivals with wires, so the estimate comes before
    # the constraints and again after their loads.
    estimate_parasitics -$parasitics
    set ::clock_tree_built [expr {$stage >= 4}]
    read_sdc $constraints_dir/$mode.sdc
    set clocks ideal
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set clocks propagated
    }
    estimate_parasitics -$parasitics
}

# ALL SETUP ENDPOINTS
# One path per endpoint, the worst. A path group may hold every endpoint, so the count is never cut short.
set limit [expr {[sta::endpoint_count] + 1}]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $limit -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack $path]
    }
}
set endpoints [dict size $worst]
if {!$endpoints} {
    error "no setup path in mode $mode"
}

# HISTOGRAM
set bin_width 25
set bins [dict create]
dict for {endpoint entry} $worst {
    dict incr bins [expr {int(floor([lindex $entry 0] / $bin_width))}]
}
set handle [open $::env(CLASS_HISTOGRAM) w]
puts $handle "mode,bin_low_ps,bin_high_ps,endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $handle [join [list $mode [expr {$bin * $bin_width}] [expr {($bin + 1) * $bin_width}] [dict get $bins $bin]] ,]
}
close $handle

# PATH DETAIL
# The clock terms come from the timer's own report of the same path, which both timers print alike. Every line
# that is not a pin must be one of the terms below, so a report of another kind stops the session.
proc csv_field {text} {
    if {[regexp {[,"]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

proc report_terms {pin} {
    # with_output_to_variable runs its body in a scope of its own, where the pin is not seen, and hides the error.
    sta::redirect_string_begin
    set failed [catch {report_checks -to $pin -path_delay max -format full -digits 3} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "no report of the path to [get_full_name $pin]: $message"
    }
    set terms [dict create]
    set number {-?[0-9]+\.[0-9]+}
    foreach line [split $text \n] {
        if {![regexp "^\\s*($number)\\s+($number)\\s+(.*\\S)\\s*\$" $line match delay time label]} {
            if {[regexp "^\\s*($number)\\s+(data arrival time|data required time)\\s*\$" $line match time label]
                && ![dict exists $terms $label]} {
                dict set terms $label $time
            } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)" $line match time]} {
                dict set terms slack $time
            }
            continue
        }
        if {[regexp {^[\^v] } $label]} {
            continue
        }
        switch -regexp -- $label {
            {^clock \S+ \((rise|fall) edge\)$} {
                dict lappend terms edge $time
            }
            {^clock network delay \((ideal|propagated)\)$} {
                dict lappend terms latency $delay
            }
            {^clock uncertainty$} {
                dict set terms uncertainty [expr {-$delay}]
            }
            {^clock reconvergence pessimism$} {
                dict set terms crpr $delay
            }
            {^(library setup time|library recovery time|clock gating setup time|output external delay)$} {
                dict set terms setup [expr {-$delay}]
            }
            default {
                error "unknown line in the report of the path to [get_full_name $pin]: $line"
            }
        }
    }
    foreach term {edge latency uncertainty crpr setup slack {data arrival time}} {
        if {![dict exists $terms $term]} {
            error "no $term in the report of the path to [get_full_name $pin]:\n$text"
        }
    }
    if {[llength [dict get $terms edge]] != 2 || [llength [dict get $terms latency]] != 2} {
        error "launch and capture clocks not found in the report of the path to [get_full_name $pin]:\n$text"
    }
    return $terms
}

set kinds [dict create]
proc cell_kind {instance} {
    global kinds
    set cell [$instance liberty_cell]
    set name [get_name $cell]
    if {![dict exists $kinds $name]} {
        if {[$cell is_buffer]} {
            dict set kinds $name buffer
        } elseif {[$cell is_inverter]} {
            dict set kinds $name inverter
        } else {
            dict set kinds $name logic
        }
    }
    return [dict get $kinds $name]
}

# The points of a path are its pins, input and output in turn. A step within one instance is a cell arc and a
# step between instances is a wire. Their arrivals count from the launch edge and hold the launch latency.
# A later search frees the paths of the one before, so everything is taken from the paths before the reports.
set near {}
foreach {endpoint entry} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $entry slack path
    if {$slack >= $threshold} {
        break
    }
    set points [get_property $path points]
    set pins [lmap point $points {get_property $point pin}]
    set arrivals [lmap point $points {get_property $point arrival}]
    set counts [dict create logic 0 buffer 0 inverter 0]
    set cell_delay 0.0
    set wire_delay 0.0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        set previous [lindex $pins $index-1]
        set step [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
        if {![$pin is_top_level_port] && ![$previous is_top_level_port]
            && [$pin instance] eq [$previous instance]} {
            set cell_delay [expr {$cell_delay + $step}]
            dict incr counts [cell_kind [$pin instance]]
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
    }
    lappend near [dict create endpoint $endpoint pin [get_property $path endpoint] slack $slack \
        startpoint [get_full_name [get_property $path startpoint]] \
        launch_clock [clock_name [get_property $path startpoint_clock]] \
        capture_clock [clock_name [get_property $path endpoint_clock]] check [$path check_role] counts $counts \
        first [lindex $arrivals 0] last [lindex $arrivals end] cell_delay $cell_delay wire_delay $wire_delay]
}
set worst {}

set handle [open $::env(CLASS_PATHS) w]
puts $handle [join {mode endpoint startpoint launch_clock capture_clock check slack_ps logic_cells buffers inverters\
    start_delay_ps cell_delay_ps wire_delay_ps path_delay_ps launch_latency_ps capture_latency_ps edge_ps\
    uncertainty_ps crpr_ps setup_ps} ,]
foreach path $near {
    set endpoint [dict get $path endpoint]
    set terms [report_terms [dict get $path pin]]
    if {abs([dict get $terms slack] - [dict get $path slack]) > 0.01} {
        error "the report of the path to $endpoint reads slack [dict get $terms slack], the path [dict get $path slack]"
    }
    lassign [dict get $terms edge] launch_edge capture_edge
    lassign [dict get $terms latency] launch_latency capture_latency
    set path_delay [expr {[dict get $terms {data arrival time}] - $launch_edge - $launch_latency}]
    if {abs([dict get $path last] - $launch_latency - $path_delay) > 0.01} {
        error "the points of the path to $endpoint end at [dict get $path last], the report at\
            [dict get $terms {data arrival time}] from the launch edge $launch_edge"
    }

    set row [list $mode $endpoint]
    foreach field {startpoint launch_clock capture_clock check} {
        lappend row [dict get $path $field]
    }
    lappend row [format %.3f [dict get $path slack]]
    foreach kind {logic buffer inverter} {
        lappend row [dict get $path counts $kind]
    }
    foreach value [list [expr {[dict get $path first] - $launch_latency}] [dict get $path cell_delay] \
        [dict get $path wire_delay] $path_delay $launch_latency $capture_latency [expr {$capture_edge - $launch_edge}] \
        [dict get $terms uncertainty] [dict get $terms crpr] [dict get $terms setup]] {
        lappend row [format %.3f $value]
    }
    puts $handle [join [lmap field $row {csv_field $field}] ,]
}
close $handle

# VIEW
set handle [open $::env(CLASS_VIEW) w]
puts $handle "mode,corner,database,constraints,parasitics,clocks,endpoints,slack_max_ps,paths"
puts $handle [join [lmap field [list $mode $::env(CORNERS) $database $constraints_dir $parasitics $clocks $endpoints \
    $threshold [llength $near]] {csv_field $field}] ,]
close $handle
puts "Mode $mode: $endpoints setup endpoints, [llength $near] below $threshold ps"
