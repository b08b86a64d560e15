source $::env(FLOW_DIR)/layer_rc.tcl

# Fillers and the cells of the last repairs have no supply yet. They are connected here, before the
# flow's own global connection, so that those in the region land on VDD_SW.
global_connect
source $::env(FLOW_DIR)/region_supply.tcl
