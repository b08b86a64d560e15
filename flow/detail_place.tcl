source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/region_groups.tcl
