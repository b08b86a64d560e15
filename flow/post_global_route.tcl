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
