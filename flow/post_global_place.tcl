source $::env(FLOW_DIR)/scan_stitch.tcl
# The scan clamps that the stitch added join the RTL clamps under dont_touch.
source $::env(FLOW_DIR)/clamps.tcl
mark_clamps
source $::env(FLOW_DIR)/clamp_port_buffers.tcl
source $::env(FLOW_DIR)/region_groups.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
