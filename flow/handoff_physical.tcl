source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# ABSTRACT
# Every layer in use is obstructed over the die, and the pins are cut free afterwards.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(HANDOFF_POWER_NETLIST)
