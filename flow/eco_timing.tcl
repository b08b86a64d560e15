source $::env(PROJECT_DIR)/flow/eco_view.tcl

# REPORT
# One row for every path and one for the paths between the two clocks each way, with the worst path and
# the number of endpoints whose slack lies below each bin. A group without a path stops the session,
# because its row would otherwise read as met.
set bins {10 15 20}
set groups {all {} core_clk>ctl_clk {core_clk ctl_clk} ctl_clk>core_clk {ctl_clk core_clk}}

proc group_paths {min_max clocks args} {
    set options [list -path_delay $min_max -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $clocks]} {
        lassign $clocks from to
        lappend options -from [get_clocks $from] -to [get_clocks $to]
    }
    find_timing_paths {*}$options
}

# Every endpoint fits in a group, so the count is never cut short.
set limit [expr {[sta::endpoint_count] + 1}]

set handle [open $::env(ECO_TIMING_REPORT) w]
puts $handle [join [concat {mode corner check clocks slack_ps} [lmap bin $bins {format endpoints_below_%dps $bin}] \
    {startpoint endpoint}] ,]
# A later search frees the paths of the one before, so names are taken at once.
foreach {check min_max} {setup max hold min} {
    foreach {name clocks} $groups {
        set path [lindex [group_paths $min_max $clocks -group_path_count 1] 0]
        if {$path eq ""} {
            error "no $check path in group $name of mode $::env(ECO_VIEW_MODE)"
        }
        set slack [get_property $path slack]
        set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

        set below [dict create]
        foreach bin $bins {
            dict set below $bin {}
        }
        foreach near [group_paths $min_max $clocks -group_path_count $limit -slack_max [lindex $bins end]] {
            set endpoint [get_full_name [get_property $near endpoint]]
            foreach bin $bins {
                if {[get_property $near slack] < $bin} {
                    dict set below $bin $endpoint 1
                }
            }
        }

        set counts [lmap bin $bins {dict size [dict get $below $bin]}]
        puts $handle [join [concat [list $::env(ECO_VIEW_MODE) $corner $check $name [format %.2f $slack]] $counts $ends] ,]
    }
}
close $handle

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -digits 1
}
