# RC_ROWS CLAMP (RELEASE 1.2)
# The change lives as patches in eco/. They are applied to a copy of the sources in ECO_SRC, which has its own
# design.json, and never to rtl/, model/ or tb/.
ECO_SRC ?= build/eco/src
ECO_PATCHES ?= eco/rc_rows_clamp_rtl.patch eco/rc_rows_clamp_model.patch eco/rc_rows_clamp_bench.patch
ECO_CONFIG = signoff/cabac_enc_rc_rows.toml

.PHONY: eco-sources eco-function eco-model rc-rows-unit ci-eco

# The rc_rows case replaces rows_2160 among the bench's twelve runs. It codes the same records and expects the
# same words, QPs and statistics, with RC_ROWS written outside 2..34.
eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/doc
	cp -r rtl model tb tests flow constraints $(ECO_SRC).new/
	cp doc/interface.rst $(ECO_SRC).new/doc/
	for file in $(ECO_PATCHES); do patch -p1 -s -F0 -d $(ECO_SRC).new < $$file || exit 1; done
	python3 $(ECO_SRC).new/tests/cases/generate.py rc_rows > $(ECO_SRC).new/tests/cases/rc_rows.txt
	cd $(ECO_SRC).new/tests/cases && for file in rows_2160/*.hex; do \
	    [ $$file = rows_2160/meta.hex ] || cmp $$file rc_rows/$${file#*/} || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude /design.json $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	python3 scripts/eco_design.py design.json $(ECO_SRC) --replace-run +test=rows_2160 +test=rc_rows \
	    > $(ECO_SRC)/design.json.tmp
	cmp -s $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json && rm $(ECO_SRC)/design.json.tmp \
	    || mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json

eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/eco/signoff_function -j 4

eco-model: eco-sources
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

# UNIT BENCH
# RC_ROWS and the rate controller alone, under each release's rule for the written count: 1.1 on the frozen RTL
# and 1.2 on the copy.
RC_ROWS_RTL = rtl/cabac_pkg.sv rtl/log2q.sv rtl/axi_regs.sv rtl/rate_ctrl.sv rtl/sram_256x64.sv \
    rtl/models/fakeram_256x64.sv
RC_ROWS_WORK = build/eco/rc_rows

rc-rows-unit: eco-sources
	mkdir -p $(RC_ROWS_WORK)
	printf '%s\n' $(RC_ROWS_RTL) tests/rc_rows_tb.sv > $(RC_ROWS_WORK)/release_1_1.f
	printf '%s\n' $(addprefix $(ECO_SRC)/,$(RC_ROWS_RTL)) tests/rc_rows_tb.sv > $(RC_ROWS_WORK)/release_1_2.f
	status=0; for name in 1_1 1_2; do \
	    log=$(RC_ROWS_WORK)/release_$$name.log; \
	    release=$$(echo $$name | tr _ .); \
	    tools/simulate.sh $(RC_ROWS_WORK)/release_$$name.f rc_rows_tb $$log +release=$$release || status=1; \
	    grep -m 10 "^ERROR" $$log; \
	    grep "^NOTE .*frames\|^RC ROWS" $$log; \
	    grep -q "^RC ROWS PASS" $$log || status=1; \
	done; exit $$status

# CONTINUOUS INTEGRATION
ci-eco: eco-model rc-rows-unit
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(CI_DIR)/eco_function -j 4

# SYNTHESIS OF THE PATCHED COPY
# The sign-off configuration of the ECO proves the layout against this netlist. The copy keeps the dates of
# files whose content is unchanged, so the netlist is made again only when the patches change.
ECO_SYNTH_DIR = build/eco/synth

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_RTL="$$(python3 -c 'import json; print(*json.load(open("$(ECO_SRC)/design.json"))["files"])')"

# METAL-ONLY LAYOUT CHANGE
# The patch's gates are mapped onto the spare cells nearest the RC_ROWS registers of the routed release 1.1
# database, and the changed nets are routed again in a flow variant of their own, which then gets its final
# report and GDS.
ECO_VARIANT = rc_rows
ECO_LAYOUT = $(LAYOUT_WORK)/results/asap7/cabac_enc/$(ECO_VARIANT)
ECO_GATES = eco/rc_rows_clamp_gates.v
ECO_TOP_LAYER ?= M4
ECO_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/edits.tcl: $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.def $(ECO_GATES) scripts/eco_patch.py \
        scripts/spare_query.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --netlist $(LAYOUT_RESULTS)/6_final.v --def $(LAYOUT_RESULTS)/6_final.def \
	    --patch $(ECO_GATES) --lef $(ECO_LEF) --tcl $@.tmp --table $(@D)/patch.csv
	mv $@.tmp $@

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/edits.tcl $(LAYOUT_RESULTS)/6_final.odb flow/eco_metal.tcl flow/spares.tcl tools/eco_route_layers.tcl \
        flow/region_supply.tcl
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT)/6_0_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_LAYOUT)/6_0_start.sdc
	cp $(LAYOUT_RESULTS)/bumps.csv $(LAYOUT_RESULTS)/scan_*.csv $(ECO_LAYOUT)/
	ECO_EDITS=$< ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_HOOK=$(abspath tools/eco_route_layers.tcl) $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl)
	$(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_LAYOUT)/6_1_fill.sdc $(ECO_LAYOUT)/6_final.sdc

# TIMING THROUGH THE CHANGE
# The worst setup (SS) and hold (FF) path into every register that the ECO feeds, in func, on the start
# database and on the ECO's, each in a session of its own as sign-off times it.
ECO_PATH_DIR = build/eco/path_timing
ECO_PATH_REGISTERS = u_axi_regs.rows_q*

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
