# METAL-ONLY ECO
# A change after a base-layer release is made as RTL, model and bench patches, applied to a copy of the sources
# in ECO_SRC with its own design file (never to rtl/, model/ or tb/), and as a gate-level patch on spare cells
# that eco-layout maps onto the routed database. Release 1.2 (commit c6bc3a2) was the first made this way.
# Revision 1 of the 850 MHz grade is the change below: ID bits [7:4] read 1, signed off with
# signoff/cabac_enc_rev1.toml. It is built on release 1.8's 850 MHz layout at commit a4db0ea, and its gate list
# and net bindings do not fit the layouts of release 1.9.
ECO_SRC ?= $(BUILD)/eco/src
ECO_PATCHES ?= eco/rev1_id_rtl.patch eco/rev1_id_bench.patch
ECO_RUN_REPLACE ?=

.PHONY: eco-sources eco-model rc-rows-unit

eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/doc
	cp -r rtl model tb tests flow constraints $(ECO_SRC).new/
	cp doc/interface.rst $(ECO_SRC).new/doc/
	for file in $(ECO_PATCHES); do patch -p1 -s -F0 -d $(ECO_SRC).new < $$file || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude /design.json $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SRC) $(foreach pair,$(ECO_RUN_REPLACE),--replace-run $(subst =>, ,$(pair))) \
	    > $(ECO_SRC)/design.json.tmp
	cmp -s $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json && rm $(ECO_SRC)/design.json.tmp \
	    || mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json

eco-model: eco-sources
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

# UNIT BENCH
# RC_ROWS and the rate controller alone, under release 1.2's rule for the written count (stored as
# Clip3(2, 34, field)), which the RTL has carried since release 1.3.
RC_ROWS_RTL = rtl/cabac_pkg.sv rtl/log2q.sv rtl/axi_regs.sv rtl/rate_ctrl.sv rtl/sram_256x64.sv \
    rtl/models/fakeram_256x64.sv
RC_ROWS_WORK = $(BUILD)/rc_rows

rc-rows-unit:
	mkdir -p $(RC_ROWS_WORK)
	printf '%s\n' $(RC_ROWS_RTL) tests/rc_rows_tb.sv > $(RC_ROWS_WORK)/rc_rows.f
	tools/simulate.sh $(RC_ROWS_WORK)/rc_rows.f rc_rows_tb $(RC_ROWS_WORK)/rc_rows.log +release=1.2; status=$$?; \
	    grep -m 10 "^ERROR" $(RC_ROWS_WORK)/rc_rows.log; \
	    grep "^NOTE .*frames\|^RC ROWS" $(RC_ROWS_WORK)/rc_rows.log; \
	    grep -q "^RC ROWS PASS" $(RC_ROWS_WORK)/rc_rows.log && exit $$status || exit 1

# LEVEL LIMIT UNIT BENCH
# The rate controller behind the register file and the core side of the register path, with V driven to
# 2^26 - 1 and past it on all four streams. The plan and every expected figure are written by the rate model
# into the work folder at each run.
RC_LEVEL_RTL = rtl/cabac_pkg.sv rtl/log2q.sv rtl/clock_gate.sv rtl/axi_regs.sv rtl/core_access.sv \
    rtl/rate_ctrl.sv rtl/sram_256x64.sv rtl/models/fakeram_256x64.sv
RC_LEVEL_WORK = $(BUILD)/rc_level

.PHONY: rc-level-unit
rc-level-unit:
	mkdir -p $(RC_LEVEL_WORK)
	python3 scripts/cell_models.py rtl/clock_gate.sv --out $(RC_LEVEL_WORK)/cells.v
	python3 tests/rc_level_cases.py --out $(RC_LEVEL_WORK)/plan.txt
	printf '%s\n' $(RC_LEVEL_RTL) $(RC_LEVEL_WORK)/cells.v tests/rc_level_tb.sv > $(RC_LEVEL_WORK)/rc_level.f
	tools/simulate.sh $(RC_LEVEL_WORK)/rc_level.f rc_level_tb $(RC_LEVEL_WORK)/rc_level.log \
	    +plan=$(RC_LEVEL_WORK)/plan.txt; status=$$?; \
	    grep -m 10 "^ERROR" $(RC_LEVEL_WORK)/rc_level.log; \
	    grep "^NOTE\|^RC LEVEL" $(RC_LEVEL_WORK)/rc_level.log; \
	    grep -q "^RC LEVEL PASS" $(RC_LEVEL_WORK)/rc_level.log && exit $$status || exit 1

# RECORD CAPACITY
# Engine 0 of the 64-record and the 128-record build is filled with bs_ready low until se_ready stays low, three
# times, and both output streams are compared with the model. The derivative must take exactly 64 records more
# in every fill. se-capacity-seen runs the check with the derivative's full flag patched back to 64 entries and
# succeeds only if the check fails on that difference alone.
SE_CAPACITY_WORK ?= $(BUILD)/se_capacity

.PHONY: se-capacity se-capacity-seen
se-capacity:
	python3 scripts/se_capacity.py --work $(SE_CAPACITY_WORK)

se-capacity-seen:
	rm -rf $(SE_CAPACITY_WORK)/full64
	mkdir -p $(SE_CAPACITY_WORK)/full64
	cp -r rtl $(SE_CAPACITY_WORK)/full64/
	patch -p1 -s -F0 -d $(SE_CAPACITY_WORK)/full64 < tests/se_capacity_full64.patch
	python3 scripts/se_capacity.py --work $(SE_CAPACITY_WORK)/seen --se128-root $(SE_CAPACITY_WORK)/full64 \
	    --expect-fail difference

# SYNTHESIS OF THE PATCHED COPY
# The sign-off configuration of the ECO proves the layout against this netlist. The copy keeps the dates of
# files whose content is unchanged, so the netlist is made again only when the patches change.
ECO_SYNTH_DIR = $(BUILD)/eco/synth

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_RTL="$$(python3 -c 'import json; print(*json.load(open("$(ECO_SRC)/design.json"))["files"])')"

# METAL-ONLY LAYOUT CHANGE
# The patch's gates (ECO_GATES) are mapped onto the spare cells nearest the loads they take over in the routed
# database, in the supply domain ECO_DOMAIN. ECO_BIND names the routed net of each input, ECO_REPLACE the net
# whose loads each output takes. A net that loses a pin keeps the wiring that still serves its other pins, and
# the changed nets are routed in the flow variant ECO_VARIANT, which then gets its final report and GDS.
ECO_VARIANT ?= rev1
ECO_LAYOUT = $(LAYOUT_WORK)/results/asap7/cabac_enc/$(ECO_VARIANT)
ECO_GATES ?= eco/rev1_id_gates.v
ECO_BIND ?= local_n4=u_axi_regs._0297_ id_read_n=u_axi_regs._0480_
ECO_REPLACE ?= local_n4_new=u_axi_regs._0297_
ECO_DOMAIN ?= VDD
ECO_TOP_LAYER ?= M4
ECO_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/edits.tcl: $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.def $(ECO_GATES) scripts/eco_gates.py \
        scripts/eco_patch.py scripts/spare_query.py
	mkdir -p $(@D)
	python3 scripts/eco_gates.py --netlist $(LAYOUT_RESULTS)/6_final.v --def $(LAYOUT_RESULTS)/6_final.def \
	    --patch $(ECO_GATES) --lef $(ECO_LEF) --bind $(ECO_BIND) --replace $(ECO_REPLACE) --domain $(ECO_DOMAIN) \
	    --prefix eco_$(ECO_VARIANT) --tcl $@.tmp --table $(@D)/patch.csv --wiring $(@D)/wiring.txt
	mv $@.tmp $@

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/edits.tcl $(LAYOUT_RESULTS)/6_final.odb flow/eco_metal.tcl flow/spares.tcl tools/eco_route_layers.tcl \
        flow/region_supply.tcl
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT)/6_0_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_0_start.sdc
	cp $(LAYOUT_RESULTS)/bumps.csv $(LAYOUT_RESULTS)/scan_*.csv $(ECO_LAYOUT)/
	ECO_EDITS=$< ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_HOOK=$(abspath tools/eco_route_layers.tcl) $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl)
	$(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call LAYOUT_GDS_DATES,$(ECO_LAYOUT))
	cp $(ECO_LAYOUT)/6_1_fill.sdc $(ECO_LAYOUT)/6_final.sdc

# TIMING THROUGH THE CHANGE
# The worst setup (SS) and hold (FF) path into every register that the ECO feeds, in func, on the start
# database and on the ECO's, each in a session of its own as sign-off times it.
ECO_PATH_DIR = $(BUILD)/eco/path_timing
ECO_PATH_REGISTERS ?=

.PHONY: eco-path-timing
eco-path-timing: $(ECO_PATH_DIR)/base.slow.csv $(ECO_PATH_DIR)/base.fast.csv \
        $(ECO_PATH_DIR)/$(ECO_VARIANT).slow.csv $(ECO_PATH_DIR)/$(ECO_VARIANT).fast.csv scripts/eco_path_table.py
	python3 scripts/eco_path_table.py --before $(ECO_PATH_DIR)/base --after $(ECO_PATH_DIR)/$(ECO_VARIANT)

$(ECO_PATH_DIR)/%.csv: flow/eco_path_timing.tcl flow/eco_view.tcl $(LAYOUT_WORK)/results/asap7/cabac_enc/$$(basename $$*)/6_final.def
	mkdir -p $(@D)
	VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) ECO_VIEW_MODE=func \
	    ECO_VIEW_DB=$(LAYOUT_WORK)/results/asap7/cabac_enc/$(basename $*)/6_final.def \
	    ECO_VIEW_SPEF=$(abspath $(@:.csv=.tmp.spef)) ECO_PATH_REPORT=$(abspath $(@:.csv=.tmp.csv)) \
	    ECO_PATH_REGISTERS='$(ECO_PATH_REGISTERS)' \
	    $(LAYOUT_MAKE) CORNERS=$(subst .,,$(suffix $*)) OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=1 \
	    RUN_LOG_NAME_STEM=eco_path_$(subst .,_,$*) run RUN_SCRIPT=$(abspath flow/eco_path_timing.tcl) \
	    > $(@:.csv=.log) 2>&1 || { tail -20 $(@:.csv=.log); exit 1; }
	mv $(@:.csv=.tmp.csv) $@
	rm -f $(@:.csv=.tmp.spef)

# PORT RULES
# Three runs of one port-level testbench: complexities of one stream never hold up another (cx_streams),
# qp_valid is low from the first core_clk edge inside core_rst_n (qp_reset), and a ROW_END before an engine's
# first slice since its reset is a record error (row_end_first). PORT_RULES_ROOT names the checkout whose RTL
# is simulated, so the same testbench and plans can be run on the sources before and after a change.
PORT_RULES_WORK ?= $(BUILD)/port_rules
PORT_RULES_ROOT ?= .

.PHONY: port-rules
port-rules:
	python3 scripts/port_rules.py --work $(PORT_RULES_WORK) --root $(PORT_RULES_ROOT)
