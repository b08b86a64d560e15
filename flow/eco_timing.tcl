source $::env(PROJECT_DIR)/flow/eco_view.tcl

# REPORT
proc worst_path {min_max} {
    set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $min_max path in mode $::env(ECO_VIEW_MODE)"
    }
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]
}

set handle [open $::env(ECO_TIMING_REPORT) w]
puts $handle "mode,corner,check,slack_ps,startpoint,endpoint"
foreach {check min_max} {setup max hold min} {
    lassign [worst_path $min_max] start end slack
    puts $handle [format "%s,%s,%s,%.1f,%s,%s" $::env(ECO_VIEW_MODE) $corner $check $slack $start $end]
}
close $handle
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
