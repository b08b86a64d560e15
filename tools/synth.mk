# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_RTL ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])'))
SYNTH_THREADS ?= 8
# The design file's defines, as NAME=VALUE (the 128-record derivative sets CABAC_SE_DEPTH).
SYNTH_DEFINES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(*("%s=%s" % item for item in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))'))

synth: $(SYNTH_DIR)/cabac_enc.v $(SYNTH_DIR)/cell_counts.txt

# Clock gates that gatesyn infers get their test enable tied low, so
# gate_scan_enable.py moves every one to scan_en before the netlist is used.
# gatesyn only warns (SDC-002) on a constraint line that it cannot run and goes
# on without it, as it did on every line that names a clock when no grade was
# given, so such a warning stops the build.
$(SYNTH_DIR)/cabac_enc.v: tools/synth.tcl tools/gate_scan_enable.py $(wildcard $(DESIGN_JSON)) $(SYNTH_RTL) $(wildcard constraints/*) $(SRAM_VIEWS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(BUILD)/views $(SYNTH_THREADS) $(SYNTH_SDC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "^Note: \[FLOW-04[06]\]\|^Warning\|^ERROR" $(SYNTH_DIR)/synth.log || true
	! grep -h "SDC-002" $(SYNTH_DIR)/synth.log
	python3 tools/gate_scan_enable.py $@

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/cabac_enc.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< --max-slvt-pct 28 > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs one level below.
SYNTH_EQ_DIR = $(realpath $(BUILD))/synth_eqcheck
SYNTH_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
    $(realpath $(SRAM_VIEWS))
comma := ,

.PHONY: synth-eqcheck
synth-eqcheck: $(SYNTH_DIR)/cabac_enc.v tools/synth_eqcheck.yaml
	rm -rf $(SYNTH_EQ_DIR)
	mkdir -p $(SYNTH_EQ_DIR)/in
	gatesyn ref --top cabac_enc $(addprefix -D,$(SYNTH_DEFINES)) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(SYNTH_EQ_DIR)/in/ref.v \
	    --findings $(SYNTH_EQ_DIR)/findings.txt $(SYNTH_RTL) > $(SYNTH_EQ_DIR)/ref.log 2>&1 || { tail -20 $(SYNTH_EQ_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/cabac_enc.v $(SYNTH_EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(SYNTH_EQ_DIR)/in/hints
	sed "s|LIBERTY_FILES|$(subst $(eval) ,$(comma),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" tools/synth_eqcheck.yaml > $(SYNTH_EQ_DIR)/job.yaml
	cd $(SYNTH_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -8 eqcheck.log; exit 1; }
	grep -h "Verdict" $(SYNTH_EQ_DIR)/eqcheck.log
