# LAYOUT
# The flow's stages run on laypnr with the synthesized netlist. Each stage keeps its database under
# the grade's layout folder, and a make call reruns only stages whose inputs changed.
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_WORK := $(abspath $(BUILD)/layout)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/cabac_enc/base
LAYOUT_NETLIST ?= $(BUILD)/synth/cabac_enc.v
LAYOUT_THREADS ?= 8
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_CONFIG := $(abspath $(FLOW_CONFIG))

# The tree builder trades skew for slack unless it is bounded. 40 ps keeps the registers on port paths
# within what sign-off allows around the mean arrival. A 45 ps slew aim at the registers (sign-off allows 60 at
# TT) lets each clock gate drive its registers without a buffer of its own. The 1.0 GHz grade aims at 55 ps,
# which with its smaller gates gained 9 ps of setup and 0.2 mW (run record Setup paths at 1,000 ps).
LAYOUT_SLEW_AIM.850mhz = 45
LAYOUT_SLEW_AIM.1ghz = 55
LAYOUT_SLEW_AIM.compact = 45
LAYOUT_SLEW_AIM.se128 = 45
LAYOUT_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew $(LAYOUT_SLEW_AIM.$(GRADE))

# The netlist and SDC are staged by hand, and -o keeps the flow from running its own synthesis on them.
# flow/stages.mk, read after the flow's Makefile, makes the project's hooks prerequisites of the stages
# that source them, so that an edit reruns that stage and every later one. VIEW_DIR names the grade's
# run-time copies of the SRAM and clock gate views.
LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) \
    -f $(FLOW_HOME)/Makefile -f $(abspath flow/stages.mk) \
    DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(LAYOUT_THREADS) CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
    SYNTH_NETLIST_FILES=$(LAYOUT_RESULTS)/1_2_yosys.v \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC removes the first database, so every later stage follows. The staged SDC names the
# grade's clocks, so that it keeps them wherever the flow reads it.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(wildcard constraints/*.tcl)
	mkdir -p $(@D)
	printf 'set constraints_dir %s\nset cabac_grade %s\nsource %s\n' $(abspath $(dir $(LAYOUT_SDC))) $(CABAC_GRADE) \
	    $(abspath $(LAYOUT_SDC)) > $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(SRAM_VIEWS)

.PHONY: layout-floorplan layout-place layout-cts layout-route layout-finish
layout-floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) floorplan

layout-place: $(LAYOUT_WORK)/cabac_enc_placed.def

# The flow decides which of its stages are out of date, so it is always asked; the placed database's
# time then tells the reports below whether they must follow.
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_INPUTS) layout-always
	$(LAYOUT_MAKE) place

$(LAYOUT_WORK)/cabac_enc_placed.def: $(LAYOUT_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: layout-always
layout-always:

layout-cts: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) cts

layout-route: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) route

# KLayout writes the time of the merge into every structure of the GDS, so the dates are set to zero to make
# two builds of one commit give the same file. The merged file comes first, so that the final copy stays newer.
LAYOUT_GDS_DATES = python3 scripts/gds_dates.py fix $(1)/6_1_merged.gds $(1)/6_final.gds

layout-finish: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) finish
	$(call LAYOUT_GDS_DATES,$(LAYOUT_RESULTS))

# Any other target of the flow, e.g. make layout-run LAYOUT_TARGET=gui_floorplan
.PHONY: layout-run
layout-run: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) $(LAYOUT_TARGET)

# FLOORPLAN CHECK
# On the placed DEF with the starting utilization from the floorplan's log, and with the routed one as well
# for sign-off (OWN_RESULTS, the base layout's or an ECO's).
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/cabac_enc/base

.PHONY: layout-check layout-check-routed
layout-check: layout-place
	python3 scripts/check_floorplan.py $(LAYOUT_WORK)/cabac_enc_placed.def --config $(FLOW_CONFIG) \
	    --floorplan-log $(LAYOUT_LOGS)/2_1_floorplan.log

layout-check-routed: layout-place
	python3 scripts/check_floorplan.py $(LAYOUT_WORK)/cabac_enc_placed.def --config $(FLOW_CONFIG) \
	    --floorplan-log $(LAYOUT_LOGS)/2_1_floorplan.log --routed $(OWN_RESULTS)/6_final.def

# EARLY SIGN-OFF
# Constraints and taps on the placed DEF, in a folder of its own.
.PHONY: layout-early
layout-early: layout-place
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(LAYOUT_WORK)/cabac_enc_placed.def --out $(LAYOUT_WORK)/signoff_early

# PICTURE
# laypnr draws nothing, so OpenROAD's GUI renders the placed DEF offscreen.
.PHONY: layout-image
layout-image: $(LAYOUT_WORK)/cabac_enc_placed.png

$(LAYOUT_WORK)/cabac_enc_placed.png: $(LAYOUT_WORK)/cabac_enc_placed.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(LAYOUT_MAKE) run OPENROAD_EXE=$(shell command -v openroad) OPENROAD_ARGS=-gui \
	    RUN_SCRIPT=$(abspath flow/layout_image.tcl)

# CONGESTION MAP
# laypnr writes no map and OpenROAD cannot read its databases, so OpenROAD routes the tree stage's DEF
# globally again with the flow's layers and draws its congestion.
.PHONY: layout-congestion-image
layout-congestion-image: $(LAYOUT_WORK)/cabac_enc_congestion.png

$(LAYOUT_WORK)/cabac_enc_cts.def: $(LAYOUT_RESULTS)/4_cts.odb
	ODB_FILE=$< DEF_FILE=$@ /usr/local/bin/laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl

$(LAYOUT_WORK)/cabac_enc_congestion.png: $(LAYOUT_WORK)/cabac_enc_cts.def flow/congestion_image.tcl flow/pre_global_route.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(LAYOUT_MAKE) run OPENROAD_EXE=$(shell command -v openroad) OPENROAD_ARGS=-gui \
	    RUN_SCRIPT=$(abspath flow/congestion_image.tcl) RUN_LOG_NAME_STEM=congestion_image

# DROP ESTIMATE
.PHONY: layout-ir
layout-ir: $(LAYOUT_WORK)/ir_estimate.rpt

$(LAYOUT_WORK)/ir_estimate.rpt: $(LAYOUT_RESULTS)/3_place.odb flow/ir_estimate.tcl flow/layer_rc.tcl
	IR_REPORT=$@ IR_ACTIVITY=0.2 $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/ir_estimate.tcl)

# PLACED TIMING
# Each corner in a session of its own.
.PHONY: layout-timing
layout-timing: $(LAYOUT_WORK)/placed_timing_slow.rpt $(LAYOUT_WORK)/placed_timing_fast.rpt

$(LAYOUT_WORK)/placed_timing_%.rpt: $(LAYOUT_RESULTS)/3_place.odb flow/placed_timing.tcl
	TIMING_CORNER=$* TIMING_REPORT=$@ $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/placed_timing.tcl)

# ROUTED PICTURE
.PHONY: layout-image-routed
layout-image-routed: $(LAYOUT_WORK)/cabac_enc_routed.png

$(LAYOUT_WORK)/cabac_enc_routed.png: $(LAYOUT_RESULTS)/6_final.def flow/routed_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(LAYOUT_MAKE) run OPENROAD_EXE=$(shell command -v openroad) OPENROAD_ARGS=-gui \
	    RUN_SCRIPT=$(abspath flow/routed_image.tcl)

# FEED POINTS
# The bump pins of the routed database, as feed points for the sign-off drop analysis.
.PHONY: layout-power-sources
layout-power-sources: $(LAYOUT_WORK)/power_sources.toml

$(LAYOUT_WORK)/power_sources.toml: $(LAYOUT_RESULTS)/6_final.odb flow/power_sources.tcl
	POWER_SOURCES=$@ $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/power_sources.tcl)

# ECO
# A repair round on the routed and filled database, with extracted parasitics, in a flow variant of its
# own: hold at the fast corner (ECO_CORNER = fast) or setup at the slow one, in the mode ECO_MODE. The
# router's markers of the last route are rerouted too. The variant then gets its own final report and GDS,
# and the ECO timing view judges it again (eco_timing_after in the layout folder).
ECO_RESULTS := $(LAYOUT_WORK)/results/asap7/cabac_enc/eco
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco
ECO_CORNER ?= fast
ECO_MODE ?= func
ECO_HOLD_MARGIN ?= 12

.PHONY: layout-eco
layout-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) layout-eco-timing ECO_TIMING_DB=$(ECO_RESULTS)/6_final.def ECO_TIMING_DIR=$(LAYOUT_WORK)/eco_timing_after

$(ECO_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_1_fill.odb flow/eco.tcl flow/eco_view.tcl flow/via_resistance.tcl flow/view_libraries.tcl flow/region_groups.tcl \
    flow/region_supply.tcl $(ICG_VIEWS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_1_fill.odb $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/bumps.csv $(ECO_RESULTS)/
	ECO_ROUTE_DRC=$(LAYOUT_WORK)/reports/asap7/cabac_enc/base/5_route_drc.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) ECO_VIEW_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_VIEW_MODE=$(ECO_MODE) \
	    ECO_VIEW_SPEF=$(ECO_RESULTS)/eco.spef $(ECO_MAKE) CORNERS=$(ECO_CORNER) run RUN_SCRIPT=$(abspath flow/eco.tcl)
	$(ECO_MAKE) do-6_report do-gds
	$(call LAYOUT_GDS_DATES,$(ECO_RESULTS))

# ECO TIMING VIEW
# Each mode at each corner in a session of its own, as sign-off times the routed database. The session is
# OpenROAD's on the routed DEF: laypnr's own timer read the same database and constraints up to 41 ps apart
# from sign-off's (shift setup at SS; 7.7 ps on func setup at SS, 5.1 ps on hold at FF), where OpenROAD's
# matched it to 0.1 ps. The summary lists the worst setup and hold path of each, over all paths and over
# the paths between core_clk and ctl_clk each way, with the number of endpoints below 10, 15 and 20 ps.
# database.sha256 names the layout that was timed. Each session runs on ECO_TIMING_THREADS threads, so
# that make -j 4 stays within four.
ECO_TIMING_MODES = func func_sw_off shift
ECO_TIMING_CORNERS = slow fast
ECO_TIMING_DB ?= $(LAYOUT_RESULTS)/6_final.def
ECO_TIMING_DIR ?= $(LAYOUT_WORK)/eco_timing
ECO_TIMING_THREADS ?= 1
ECO_TIMING_REPORTS = $(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_TIMING_DIR)/$(mode).$(corner).csv))

.PHONY: layout-eco-timing
layout-eco-timing: $(ECO_TIMING_DIR)/summary.csv

$(ECO_TIMING_DIR)/summary.csv: $(ECO_TIMING_REPORTS)
	sha256sum $(abspath $(ECO_TIMING_DB)) > $(@D)/database.sha256
	head -1 $< > $@.tmp
	for report in $^; do tail -n +2 $$report >> $@.tmp; done
	mv $@.tmp $@
	column -s, -t $@ | cut -c1-160

$(ECO_TIMING_DIR)/%.csv: $(ECO_TIMING_DB) flow/eco_timing.tcl flow/eco_view.tcl flow/via_resistance.tcl flow/view_libraries.tcl $(wildcard constraints/*) $(ICG_VIEWS)
	mkdir -p $(@D)
	VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) ECO_VIEW_DB=$(abspath $(ECO_TIMING_DB)) ECO_VIEW_MODE=$(basename $*) \
	    ECO_VIEW_SPEF=$(abspath $(@:.csv=.tmp.spef)) ECO_TIMING_REPORT=$(abspath $(@:.csv=.tmp.csv)) \
	    $(LAYOUT_MAKE) CORNERS=$(subst .,,$(suffix $*)) OPENROAD_EXE=$(shell command -v openroad) \
	    NUM_CORES=$(ECO_TIMING_THREADS) RUN_LOG_NAME_STEM=eco_timing_$(subst .,_,$*) \
	    run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) \
	    > $(@:.csv=.log) 2>&1 || { tail -20 $(@:.csv=.log); exit 1; }
	mv $(@:.csv=.tmp.csv) $@
	rm -f $(@:.csv=.tmp.spef)

# SETUP PATHS BY CLASS
# The setup endpoints of a layout at the slow corner in both functional modes, each mode in a session of its
# own, and their worst paths sorted into classes by unit. A DEF is timed by OpenROAD, a routed one as in the ECO
# timing view and a placed one (3_place.def, 4_cts.def) on placement estimates. A stage database of the flow
# (3_place.odb to 5_1_grt.odb) is timed by laypnr, the only tool that reads it, on the estimates of its stage.
# CONSTRAINTS_DIR times the layout with another folder's constraints.
PATH_DB ?= $(LAYOUT_RESULTS)/6_final.def
PATH_DIR ?= $(LAYOUT_WORK)/path_classes
PATH_MODES = func func_sw_off
PATH_THREADS ?= 1
PATH_SLACK_MAX ?= 150
CONSTRAINTS_DIR ?= $(abspath constraints)
PATH_REPORTS = $(foreach mode,$(PATH_MODES),$(PATH_DIR)/$(mode).paths.csv)

.PHONY: path-classes
path-classes: $(PATH_REPORTS)
	python3 scripts/path_classes.py --dir $(PATH_DIR) --modes $(PATH_MODES)

$(PATH_DIR)/%.paths.csv: $(PATH_DB) flow/path_classes.tcl flow/eco_view.tcl flow/via_resistance.tcl flow/view_libraries.tcl \
    $(wildcard $(CONSTRAINTS_DIR)/*) $(SRAM_VIEWS) $(ICG_VIEWS)
	mkdir -p $(@D)
	rm -f $@ $(@D)/$*.view.csv $(@D)/$*.histogram.csv
	VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) ECO_VIEW_CONSTRAINTS=$(abspath $(CONSTRAINTS_DIR)) \
	    ECO_VIEW_SPEF=$(abspath $(@D)/$*.tmp.spef) CLASS_DB=$(abspath $(PATH_DB)) CLASS_MODE=$* \
	    CLASS_SLACK_MAX=$(PATH_SLACK_MAX) CLASS_PATHS=$(abspath $(@:.csv=.tmp.csv)) \
	    CLASS_HISTOGRAM=$(abspath $(@D)/$*.histogram.csv) CLASS_VIEW=$(abspath $(@D)/$*.view.csv) \
	    $(LAYOUT_MAKE) CORNERS=slow $(if $(filter %.def,$(PATH_DB)),OPENROAD_EXE=$(shell command -v openroad)) \
	    NUM_CORES=$(PATH_THREADS) RUN_LOG_NAME_STEM=path_classes_$* run RUN_SCRIPT=$(abspath flow/path_classes.tcl) \
	    > $(@D)/$*.log 2>&1 || { rm -f $(@D)/$*.tmp.spef; tail -20 $(@D)/$*.log; exit 1; }
	mv $(@:.csv=.tmp.csv) $@
	rm -f $(@D)/$*.tmp.spef
