# HAND-OFF TIMING VIEWS
# SDC for every mode and Liberty models at both corners, from the routed database, each read back. Their file
# and library names carry the grade (cabac_enc_1ghz_func_slow), or the derivative's name in place of the
# grade (cabac_enc_compact_func_slow), so that a chip cannot take one grade's timing views for the other's.
# The flat timing runs in openroad, as sign-off does, on the routed netlist with the extracted SPEF. The
# models are written by laypnr from the same netlist and SPEF, each corner in a session of its own, and
# scripts/handoff_liberty_pins.py then gives every input pin the near capacitance of its port net as its
# lower capacitance. Both are written under the database's cell name, and the SDC and models handed off
# carry HANDOFF_NAME.
HANDOFF_DB ?= $(LAYOUT_RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_STEM = cabac_enc_$(GRADE)
HANDOFF_MODES = func func_sw_off shift
HANDOFF_MODEL_MODES = func func_sw_off
HANDOFF_CORNERS = slow fast
HANDOFF_MODEL_STEMS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# The read-back times each model under the hand-off SDC and compares it with the flat timing port by port.
# A figure may be optimistic by 0.5 ps at most, which covers interpolation between table points but no
# missing delay: the clock uncertainty belongs to the top's own margins and must not be spent on the model.
# A pessimistic figure costs the top only margin. The near capacitance on early paths makes the hold of a
# long port net pessimistic by the driver's delay into the rest of that net, so 25 ps (2% of the core
# period, under the 35 ps setup uncertainty) is allowed that way.
HANDOFF_OPTIMISTIC_PS = 0.5
HANDOFF_PESSIMISTIC_PS = 25

# The database lies in the grade's layout folder, whose include may come after this one, so its path is
# expanded late.
.SECONDEXPANSION:
HANDOFF_ROOT := $(abspath $(HANDOFF_DIR))
HANDOFF_WORK := $(HANDOFF_ROOT)/work
HANDOFF_SOURCE = $(abspath $(HANDOFF_DB))
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBS_slow = $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_*VT_SS_nldm_*.lib*) $(abspath $(SRAM_VIEWS))
# The wrapper needs only the library of the SDC's driving cell.
HANDOFF_CELL_LIBS_slow = $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_*.lib*)
HANDOFF_CELL_LIBS_fast = $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_*.lib*)

# The flow's run target writes its log and folders under the paths given here, never under the layout folder.
HANDOFF_RUN = $(LAYOUT_MAKE) run NUM_CORES=2 RESULTS_DIR=$(HANDOFF_SOURCE) \
    LOG_DIR=$(HANDOFF_WORK) OBJECTS_DIR=$(HANDOFF_WORK) REPORTS_DIR=$(HANDOFF_WORK)

HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/sdc/$(HANDOFF_STEM)_$(mode).sdc)
HANDOFF_MODELS = $(foreach stem,$(HANDOFF_MODEL_STEMS),$(HANDOFF_ROOT)/lib/$(HANDOFF_STEM)_$(stem).lib)
HANDOFF_SDC_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_check_$(mode).rpt)
HANDOFF_LIBERTY_CHECKS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/liberty_check_$(mode)_$(corner).rpt))

# The sessions' outputs stay, though make would take them for intermediate files.
.PRECIOUS: $(HANDOFF_WORK)/%.flat.tsv $(HANDOFF_WORK)/%.effective.sdc $(HANDOFF_WORK)/%.model.sdc \
    $(HANDOFF_WORK)/%.handoff.sdc $(HANDOFF_WORK)/wrapper_%.v $(HANDOFF_WORK)/wrapper_%.tcl \
    $(HANDOFF_WORK)/timing_model_%.lib $(HANDOFF_WORK)/liberty_%.lib

.PHONY: handoff-timing handoff-timing-views
handoff-timing: $(HANDOFF_SDC_CHECKS) $(HANDOFF_LIBERTY_CHECKS) $(HANDOFF_WORK)/model_modes.txt
	@cat $^

handoff-timing-views: $(HANDOFF_SDC) $(HANDOFF_MODELS)

# FLAT TIMING
# One mode and corner a session (func.slow, func.fast, ...): mean clock arrivals, the constraints as read and
# the port figures.
$(HANDOFF_WORK)/%.flat.tsv $(HANDOFF_WORK)/%.effective.sdc: $$(HANDOFF_SOURCE)/6_final.v \
        $$(HANDOFF_WORK)/cabac_enc_$$(subst .,,$$(suffix $$*)).spef flow/handoff_timing_flat.tcl \
        flow/view_libraries.tcl $(wildcard constraints/*) $(SRAM_VIEWS) $(ICG_VIEWS)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(subst .,,$(suffix $*)) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/cabac_enc_$(subst .,,$(suffix $*)).spef VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) \
	    HANDOFF_DB=$(HANDOFF_SOURCE) $(HANDOFF_RUN) OPENROAD_EXE=$(shell command -v openroad) \
	    CORNERS=$(subst .,,$(suffix $*)) RUN_SCRIPT=$(abspath flow/handoff_timing_flat.tcl) RUN_LOG_NAME_STEM=flat_$*
	test -s $(HANDOFF_WORK)/$*.flat.tsv

# HAND-OFF SDC
# The grade's clocks are those of CABAC_GRADE, which a derivative takes from its speed grade.
$(HANDOFF_WORK)/%.handoff.sdc $(HANDOFF_WORK)/%.model.sdc: $(HANDOFF_WORK)/%.slow.flat.tsv \
        $(HANDOFF_WORK)/%.fast.flat.tsv scripts/handoff_sdc.py scripts/grade.py constraints/grade.tcl
	python3 scripts/handoff_sdc.py --mode $* --grade $(CABAC_GRADE) --effective $(HANDOFF_WORK)/$*.slow.effective.sdc \
	    --slow $(HANDOFF_WORK)/$*.slow.flat.tsv --fast $(HANDOFF_WORK)/$*.fast.flat.tsv \
	    --committed constraints/$*.sdc --out $(HANDOFF_WORK)/$*.handoff.sdc \
	    --model-out $(HANDOFF_WORK)/$*.model.sdc

$(HANDOFF_ROOT)/sdc/$(HANDOFF_STEM)_%.sdc: $(HANDOFF_WORK)/%.handoff.sdc scripts/handoff_name.py
	mkdir -p $(@D)
	$(HANDOFF_RENAME) sdc $< $@ --name $(HANDOFF_NAME)

# The SDC is read with the netlist and SPEF handed off.
$(HANDOFF_WORK)/sdc_check_%.rpt: $(HANDOFF_ROOT)/sdc/$(HANDOFF_STEM)_%.sdc $(HANDOFF_ROOT)/$(HANDOFF_NAME)_slow.spef \
        $(HANDOFF_ROOT)/$(HANDOFF_NAME).v scripts/handoff_sdc_check.py scripts/handoff_name.py flow/handoff_sdc_read.tcl
	python3 scripts/handoff_sdc_check.py --sdc $< --netlist $(HANDOFF_ROOT)/$(HANDOFF_NAME).v \
	    --spef $(HANDOFF_ROOT)/$(HANDOFF_NAME)_slow.spef --top $(HANDOFF_NAME) --libs $(HANDOFF_LIBS_slow) \
	    --log $(HANDOFF_WORK)/sdc_check_$*.log $(if $(HANDOFF_RENAMED),--source $(HANDOFF_WORK)/$*.handoff.sdc) \
	    > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# TIMING MODELS
# One corner a session: with both loaded, the fast view would take the slow corner's clock-to-output.
# A stem such as func_sw_off_slow names the mode and the corner.
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

$(HANDOFF_WORK)/timing_model_%.lib: $$(HANDOFF_WORK)/$$(call handoff_mode,$$*).model.sdc \
        $$(HANDOFF_SOURCE)/6_final.v $$(HANDOFF_WORK)/cabac_enc_$$(call handoff_corner,$$*).spef \
        flow/handoff_timing_model.tcl flow/view_libraries.tcl $(ICG_VIEWS)
	mkdir -p $(@D)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_MODEL=$@ \
	    HANDOFF_LIBRARY=$(HANDOFF_STEM)_$* \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/cabac_enc_$(call handoff_corner,$*).spef HANDOFF_DB=$(HANDOFF_SOURCE) \
	    VIEW_DIR=$(abspath $(dir $(ICG_VIEWS))) \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(call handoff_mode,$*).model.sdc $(HANDOFF_RUN) \
	    CORNERS=$(call handoff_corner,$*) RUN_SCRIPT=$(abspath flow/handoff_timing_model.tcl) RUN_LOG_NAME_STEM=model_$*
	test -s $@

# laypnr lumps each port net into its pin's capacitance. The top's driver sees less than that through the
# net's resistance, so early paths (hold at inputs, the capture clock in setup, the launch clock of early
# outputs) take the near capacitance of the net's pi model instead, the least that any driver can see.
# The model's note names the SPEF handed off.
$(HANDOFF_WORK)/liberty_%.lib: $(HANDOFF_WORK)/timing_model_%.lib \
        $$(HANDOFF_ROOT)/$$(HANDOFF_NAME)_$$(call handoff_corner,$$*).spef scripts/handoff_liberty_pins.py
	python3 scripts/handoff_liberty_pins.py --model $< \
	    --spef $(HANDOFF_ROOT)/$(HANDOFF_NAME)_$(call handoff_corner,$*).spef \
	    --out $@.part --report $(HANDOFF_WORK)/liberty_pins_$*.txt
	mv $@.part $@

$(HANDOFF_ROOT)/lib/$(HANDOFF_STEM)_%.lib: $(HANDOFF_WORK)/liberty_%.lib scripts/handoff_name.py
	mkdir -p $(@D)
	$(HANDOFF_RENAME) liberty $< $@ --name $(HANDOFF_NAME)

$(HANDOFF_WORK)/wrapper_%.v $(HANDOFF_WORK)/wrapper_%.tcl: $(HANDOFF_ROOT)/lib/$(HANDOFF_STEM)_%.lib \
        $$(HANDOFF_ROOT)/sdc/$$(HANDOFF_STEM)_$$(call handoff_mode,$$*).sdc scripts/handoff_liberty_wrapper.py
	python3 scripts/handoff_liberty_wrapper.py --model $< \
	    --sdc $(HANDOFF_ROOT)/sdc/$(HANDOFF_STEM)_$(call handoff_mode,$*).sdc \
	    --verilog $(HANDOFF_WORK)/wrapper_$*.v --constraints $(HANDOFF_WORK)/wrapper_$*.tcl

$(HANDOFF_WORK)/liberty_check_%.rpt: $(HANDOFF_WORK)/wrapper_%.v $(HANDOFF_WORK)/wrapper_%.tcl \
        $$(HANDOFF_WORK)/$$(call handoff_mode,$$*).$$(call handoff_corner,$$*).flat.tsv \
        scripts/handoff_liberty_check.py scripts/handoff_name.py flow/handoff_timing_wrapper.tcl
	python3 scripts/handoff_liberty_check.py \
	    --flat $(HANDOFF_WORK)/$(call handoff_mode,$*).$(call handoff_corner,$*).flat.tsv \
	    --model $(HANDOFF_ROOT)/lib/$(HANDOFF_STEM)_$*.lib --wrapper $(HANDOFF_WORK)/wrapper_$*.v \
	    --constraints $(HANDOFF_WORK)/wrapper_$*.tcl --cell-libs $(HANDOFF_CELL_LIBS_$(call handoff_corner,$*)) \
	    --optimistic $(HANDOFF_OPTIMISTIC_PS) --pessimistic $(HANDOFF_PESSIMISTIC_PS) \
	    --work $(HANDOFF_WORK)/liberty_check_$* $(if $(HANDOFF_RENAMED),--name $(HANDOFF_NAME) \
	    --source $(HANDOFF_WORK)/liberty_$*.lib) \
	    > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The two functional modes' models are compared with their library names taken out.
$(HANDOFF_WORK)/model_modes.txt: $(HANDOFF_MODELS)
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in func func_sw_off; do \
	        sed -n -e "/^library (/,\$$p" $(HANDOFF_ROOT)/lib/$(HANDOFF_STEM)_$${mode}_$$corner.lib \
	            | sed -e "s/$(HANDOFF_STEM)_$${mode}_$$corner/MODEL/" \
	            > $(HANDOFF_WORK)/model_$$mode.$$corner.bare; \
	    done; \
	    if cmp -s $(HANDOFF_WORK)/model_func.$$corner.bare $(HANDOFF_WORK)/model_func_sw_off.$$corner.bare; \
	    then echo "$$corner: the func_sw_off model equals the func model"; \
	    else echo "$$corner: the func_sw_off model differs from the func model in" \
	        "$$(diff $(HANDOFF_WORK)/model_func.$$corner.bare $(HANDOFF_WORK)/model_func_sw_off.$$corner.bare | grep -c '^<') lines"; fi; \
	done > $@
