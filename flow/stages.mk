$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(FLOW_DIR)/config.mk $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/clamps.tcl \
    $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/power_region.tcl $(FLOW_DIR)/region_rows.tcl \
    $(FLOW_DIR)/region_groups.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL) $(FROZEN_PINS)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL) $(FLOW_DIR)/bumps.py $(FLOW_DIR)/region_supply.tcl $(FLOW_DIR)/clamps.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/clamps.tcl $(FLOW_DIR)/clamp_port_buffers.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_chains.py $(FLOW_DIR)/spare_cells.tcl \
    $(FLOW_DIR)/region_groups.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/clamps.tcl $(FLOW_DIR)/region_groups.tcl \
    $(if $(PORT_BUFFER_REACH),$(FLOW_DIR)/port_buffers.tcl)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/region_groups.tcl $(FLOW_DIR)/region_supply.tcl $(FLOW_DIR)/clamps.tcl
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL) $(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/region_supply.tcl $(FLOW_DIR)/clamps.tcl
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(FLOW_DIR)/via_resistance.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/region_groups.tcl \
    $(FLOW_DIR)/region_supply.tcl $(FLOW_DIR)/clamps.tcl
