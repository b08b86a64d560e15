# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair at this step (turned off by SKIP_INCREMENTAL_REPAIR) legalizes without the region
# hooks, so a cell that it added on a switched net joined no domain and was placed outside the region, on
# VDD (rebuffer390 of the first full pass). The same repair runs here, and every new cell is given its
# domain before each legalization.
proc legalize_in_domains {congestion_report} {
    global_route -start_incremental
    source $::env(FLOW_DIR)/region_groups.tcl
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$congestion_report
}

# CONTROL CLOCK BALANCE ON THE GLOBAL ROUTES
# The buffers at the ctl_clk root were counted on placement estimates, which read the core_clk tree up to
# 50 ps slower than routed. The chain loses one buffer at a time from the port here, ahead of the hold
# repair, while ctl_clk's mean arrival stays later than core_clk's by more than half a buffer. Done after
# the repair instead, it left paths from ctl_clk to core_clk 48 ps short of the hold that was repaired.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
estimate_parasitics -global_routing
set core_latency [mean_clock_arrival core_clk slow]
set control_latency [mean_clock_arrival ctl_clk slow]
set start_latency $control_latency
set removed 0
while {$control_latency - $core_latency > 12.0} {
    set port_net [[$block findBTerm ctl_clk] getNet]
    set first NULL
    foreach iterm [$port_net getITerms] {
        if {[string match ctl_clk_delay* [[$iterm getInst] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq "NULL"} {
        break
    }
    global_route -start_incremental
    set inner_net [[$first findITerm Y] getNet]
    set loads {}
    foreach iterm [$inner_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $inner_net
    global_route -end_incremental
    incr removed
    estimate_parasitics -global_routing
    set core_latency [mean_clock_arrival core_clk slow]
    set control_latency [mean_clock_arrival ctl_clk slow]
}
puts [format "Global-route clock balance: core_clk %.1f ps, ctl_clk %.1f ps before and %.1f ps after removing %d buffers" \
    $core_latency $start_latency $control_latency $removed]

# HOLD CELLS
# The kit's delay cells (HB1xp67 to HB4xp67) give hold repair up to twice the delay of a buffer of the same area,
# at half the input capacitance. The platform's pattern for thin cells bars them, so they are freed here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# REPAIR
estimate_parasitics -global_routing
repair_design_helper
legalize_in_domains congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
legalize_in_domains congestion_post_repair_timing.rpt

source $::env(FLOW_DIR)/region_supply.tcl
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
