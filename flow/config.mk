export DESIGN_NAME = cabac_enc
export DESIGN_NICKNAME = cabac_enc
export PLATFORM = asap7

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# LIBRARIES
# LVT is the base and gives registers, clock buffers, taps and fillers. SLVT is for paths that need it.
# RVT stays loaded for the clock gates and clamps that the RTL instantiates by name.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

# The run-time SRAM views lie in the grade's build folder, which the project's make gives as VIEW_DIR.
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
ifeq ($(VIEW_DIR),)
$(error VIEW_DIR is not set; the flow runs from the project's make)
endif
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(firstword $(wildcard $(VIEW_DIR)/$(macro).lib) $(PLATFORM_DIR)/lib/NLDM/$(macro).lib))

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets its own list after this file, so this one overrides it. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* SDFL* ICG*

# FLOORPLAN
# The outline follows the netlist's area, so no utilization or die is set here.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_finish.tcl
export TARGET_UTILIZATION = 0.53
# Frozen outline of release 1.0: core 177.768 x 127.170 um.
export FROZEN_CORE_ROWS = 471
export FROZEN_CORE_SITES = 3292
# Frozen signal pins of release 1.0, as the routed DEF of release 1.2 holds them.
export FROZEN_PINS = $(FLOW_DIR)/pins.csv
export DIE_MARGIN = 2.16
export REGION_SHARE = 0.38
export BUMP_PITCH = 50
export BUMP_PAD = 16
export MACRO_KEEPOUT = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export REMOVE_ABC_BUFFERS = 0

# ROUTING LAYERS
# Signals reach M1 pins through vias from M2. Wires on M1 itself left corner spacing markers at AOI221 pins
# in every route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# Input port buffers stand within 20 um of their pins before detailed placement (flow/port_buffers.tcl), so
# that no port net grows long enough to make the hand-off models' hold more than 25 ps pessimistic.
export PORT_BUFFER_REACH = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_supply.tcl

# SPARE CELLS
# Clusters for metal-only changes, placed after global placement on a grid of this pitch in each domain.
export SPARE_PITCH = 22

# SCAN
# Chains are formed by domain and location after global placement.
export SCAN_CHAINS = 16

# CLOCK TREE
# The tree step's own repair would time the ports against the ideal clock, so repair runs in the hook
# after the constraints are read again.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEVELS = 2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The repair after global routing runs in the hook, where new cells get their power domain.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final drop analysis on the mesh.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
# The final report's own drop analysis feeds VDD and VSS over all their top straps with the report's
# default activity, and leaves VDD_SW out. Sign-off's drop analysis, fed at the bump pads with the
# workload, is the one that counts, so the report's is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# TIMING REPAIR
# The constraints carry the 8 ps hold uncertainty already. The margin on top of it covers the 4 to 6 ps
# by which a chip's flat timing reads hold inside a block worse than the block alone, with room for
# the difference between the estimate here and the routed extraction.
export HOLD_SLACK_MARGIN = 15
# After detailed routing, endpoints that the extraction reads under 12 ps get a last repair on routed wires.
export ROUTED_HOLD_MARGIN = 12
# Setup is repaired to 30 ps at SS on placement and global-route estimates. The routed layout of release 1.1
# read 6 to 14 ps better at sign-off than these estimates, which leaves it above the 40 ps kept in the functional
# modes.
export SETUP_SLACK_MARGIN = 30
export TNS_END_PERCENT = 100
