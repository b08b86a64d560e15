source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/power_region.tcl
source $::env(FLOW_DIR)/region_groups.tcl
