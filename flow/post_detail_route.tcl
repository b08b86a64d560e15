set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# LEFTOVER MARKERS
# Near the SRAM pin edges the router can stop with a few markers. A further call goes on from the wires it
# left and has cleared them, while taking the wires of the marked nets away walled their pins in. Up to
# three more calls are made.
for {set round 1} {$round <= 3 && [marker_count $report] > 0} {incr round} {
    puts "Route repair: round $round on [marker_count $report] markers"
    detailed_route {*}$::all_args
}
