# Mean of the early and late latency of a clock's rising edge at its registers, at the slow corner.
proc mid_latency {clock} {
    with_output_to_variable report {
        report_clock_latency -clock $clock -corner slow -digits 2
    }
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $report -> early late]} {
        error "no latency of $clock in:\n$report"
    }
    expr {($early + $late) / 2.0}
}
