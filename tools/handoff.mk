# HAND-OFF
# The routed block in the views that a top takes over, each read back by a tool other than the one
# that wrote it. The timing views come from handoff_timing.mk.
HANDOFF_DB ?= $(LAYOUT_RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE = $(abspath $(HANDOFF_DB))
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_ELABORATE = poppy elab --timescale 1ns/1ps --build-threads 4

# A derivative's views carry its own cell name (HANDOFF_NAME) where the database keeps cabac_enc. Each view
# is first written under the database's name (the GDS and the netlist are the database's own files),
# scripts/handoff_name.py copies it out with the cell renamed, and each check then holds the view to its
# source apart from that name.
HANDOFF_RENAMED = $(filter-out cabac_enc,$(HANDOFF_NAME))
HANDOFF_RENAME = python3 scripts/handoff_name.py

# laypnr runs in the hand-off's own work folder and reads the database where it lies, so nothing is
# written under the layout's folders. Each session has a log of its own, because the flow's run target
# otherwise writes every one to the same file.
HANDOFF_MAKE = $(LAYOUT_MAKE) -C $(HANDOFF_WORK) WORK_HOME=$(HANDOFF_WORK) RESULTS_DIR=$(HANDOFF_SOURCE) NUM_CORES=4

.PHONY: handoff handoff-physical handoff-always
handoff: handoff-physical handoff-timing

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_NAME),.gds .lef .v _supply.v _slow.spef _fast.spef .upf) \
    $(HANDOFF_WORK)/slow.libs $(HANDOFF_WORK)/fast.libs

handoff-physical: $(HANDOFF_VIEWS) $(foreach check,gds lef netlist spef_slow spef_fast upf,$(HANDOFF_CHECKS)/$(check).log)
	@grep -h "^HANDOFF " $(filter %.log,$^)

# The views follow the database through a record of its files' paths, sizes and times, which changes
# when HANDOFF_DB names another folder or the flow writes them again. It is read only when the recipes
# run, because handoff.mk is included ahead of layout.mk.
$(HANDOFF_WORK)/source.txt: handoff-always
	mkdir -p $(@D)
	ls -l --time-style=full-iso $(addprefix $(HANDOFF_SOURCE)/,6_final.odb 6_final.sdc 6_final.def 6_final.gds 6_final.v \
	    bumps.csv) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff-always:

# A check keeps its output as its log only when it passes, so a failed check runs again.
define handoff_check
mkdir -p $(@D)
{ $(1); } > $@.tmp 2>&1; status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@
endef

# GDS
$(HANDOFF_OUT)/$(HANDOFF_NAME).gds: $(HANDOFF_WORK)/source.txt scripts/handoff_name.py
	$(HANDOFF_RENAME) gds $(HANDOFF_SOURCE)/6_final.gds $@ --name $(HANDOFF_NAME)

$(HANDOFF_CHECKS)/gds.log: $(HANDOFF_OUT)/$(HANDOFF_NAME).gds scripts/handoff_check_gds.py scripts/handoff_def.py \
    scripts/handoff_name.py
	$(call handoff_check,python3 scripts/handoff_check_gds.py $< --def $(HANDOFF_SOURCE)/6_final.def \
	    --source $(HANDOFF_SOURCE)/6_final.gds $(if $(HANDOFF_RENAMED),--name $(HANDOFF_NAME)))

# ABSTRACT AND NETLIST WITH SUPPLIES
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/cabac_enc_supply.v &: $(HANDOFF_WORK)/source.txt \
    flow/handoff_physical.tcl $(SRAM_VIEWS)
	HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef HANDOFF_POWER_NETLIST=$(HANDOFF_WORK)/cabac_enc_supply.v \
	    $(HANDOFF_MAKE) run CORNERS=slow RUN_SCRIPT=$(abspath flow/handoff_physical.tcl) \
	    RUN_LOG_NAME_STEM=handoff_physical > $(HANDOFF_WORK)/handoff_physical.log \
	    || { tail -20 $(HANDOFF_WORK)/handoff_physical.log; exit 1; }

$(HANDOFF_OUT)/$(HANDOFF_NAME)_supply.v: $(HANDOFF_WORK)/cabac_enc_supply.v scripts/handoff_name.py
	$(HANDOFF_RENAME) verilog $< $@ --name $(HANDOFF_NAME)

$(HANDOFF_WORK)/cabac_enc.lef: $(HANDOFF_WORK)/abstract.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $< --tech-lef $(HANDOFF_TECH_LEF) --out $@

$(HANDOFF_OUT)/$(HANDOFF_NAME).lef: $(HANDOFF_WORK)/cabac_enc.lef scripts/handoff_name.py
	$(HANDOFF_RENAME) lef $< $@ --name $(HANDOFF_NAME)

# The LEF is read by OpenROAD into a top of one instance. Pins on M1 to M7 may be cut free of the
# obstructions by at most 0.1 um, just over the widest spacing of those layers.
$(HANDOFF_CHECKS)/lef.log: $(HANDOFF_OUT)/$(HANDOFF_NAME).lef flow/handoff_lef_read.tcl scripts/handoff_check_lef.py \
    scripts/handoff_def.py scripts/handoff_name.py
	$(call handoff_check,{ HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$< HANDOFF_TOP=$(HANDOFF_WORK)/handoff_top.v \
	    HANDOFF_DUMP=$(HANDOFF_WORK)/lef_read.txt openroad -no_init -exit flow/handoff_lef_read.tcl \
	    > $(HANDOFF_WORK)/lef_read.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef_read.log; exit 1; }; } && \
	    python3 scripts/handoff_check_lef.py $(HANDOFF_WORK)/lef_read.txt --def $(HANDOFF_SOURCE)/6_final.def \
	    --bumps $(HANDOFF_SOURCE)/bumps.csv --obstructed M1 M2 M3 M4 M5 M6 M7 --cut-back 0.1 \
	    $(if $(HANDOFF_RENAMED),--name $(HANDOFF_NAME) --lef $< --source $(HANDOFF_WORK)/cabac_enc.lef))

# NETLIST
# 6_final.v is the flow's netlist without physical-only cells, and so is the one with supplies.
$(HANDOFF_OUT)/$(HANDOFF_NAME).v: $(HANDOFF_WORK)/source.txt scripts/handoff_name.py
	$(HANDOFF_RENAME) verilog $(HANDOFF_SOURCE)/6_final.v $@ --name $(HANDOFF_NAME)

$(HANDOFF_CHECKS)/netlist.log: $(HANDOFF_OUT)/$(HANDOFF_NAME).v $(HANDOFF_OUT)/$(HANDOFF_NAME)_supply.v \
    scripts/handoff_check_netlist.py scripts/cell_models.py scripts/handoff_name.py $(wildcard rtl/models/*.sv)
	$(call handoff_check,FLOW_HOME=$(FLOW_HOME) python3 scripts/handoff_check_netlist.py $< \
	    --power-netlist $(HANDOFF_OUT)/$(HANDOFF_NAME)_supply.v --elaborate "$(HANDOFF_ELABORATE)" \
	    --work $(HANDOFF_WORK)/elaborate $(if $(HANDOFF_RENAMED),--top $(HANDOFF_NAME) \
	    --source $(HANDOFF_SOURCE)/6_final.v --power-source $(HANDOFF_WORK)/cabac_enc_supply.v))

# PARASITICS
# One OpenROAD session a corner on the routed DEF, extracted as the ECO timing view and sign-off extract,
# each writing the Liberty list that its read-back takes. The timing views are made from the extraction
# as written, which make would otherwise delete as an intermediate file.
.PRECIOUS: $(HANDOFF_WORK)/cabac_enc_%.spef

$(HANDOFF_WORK)/cabac_enc_%.spef $(HANDOFF_WORK)/%.libs: $(HANDOFF_WORK)/source.txt flow/handoff_spef.tcl \
    flow/via_resistance.tcl $(SRAM_VIEWS)
	HANDOFF_DEF=$(HANDOFF_SOURCE)/6_final.def HANDOFF_SPEF=$(HANDOFF_WORK)/cabac_enc_$*.spef \
	    HANDOFF_SPEF_LIBS=$(HANDOFF_WORK)/$*.libs $(HANDOFF_MAKE) run CORNERS=$* OPENROAD_EXE=$(shell command -v openroad) \
	    RUN_SCRIPT=$(abspath flow/handoff_spef.tcl) RUN_LOG_NAME_STEM=handoff_spef_$* > $(HANDOFF_WORK)/handoff_spef_$*.log \
	    || { tail -20 $(HANDOFF_WORK)/handoff_spef_$*.log; exit 1; }
	grep "^Hand-off:" $(HANDOFF_WORK)/handoff_spef_$*.log

$(HANDOFF_OUT)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_WORK)/cabac_enc_%.spef scripts/handoff_name.py
	$(HANDOFF_RENAME) spef $< $@ --name $(HANDOFF_NAME)

$(HANDOFF_CHECKS)/spef_%.log: $(HANDOFF_OUT)/$(HANDOFF_NAME)_%.spef $(HANDOFF_WORK)/%.libs \
    $(HANDOFF_OUT)/$(HANDOFF_NAME).v flow/handoff_spef_read.tcl scripts/handoff_check_spef.py scripts/handoff_name.py
	$(call handoff_check,python3 scripts/handoff_check_spef.py $< --netlist $(HANDOFF_OUT)/$(HANDOFF_NAME).v \
	    --libs $(HANDOFF_WORK)/$*.libs --log $(HANDOFF_WORK)/spef_read_$*.log \
	    $(if $(HANDOFF_RENAMED),--top $(HANDOFF_NAME) --source $(HANDOFF_WORK)/cabac_enc_$*.spef))

# UPF
# OpenROAD reads it on the netlist with supplies, as make upf-read does on the synthesized one. It names no
# cell, so a derivative's is the same file.
$(HANDOFF_OUT)/$(HANDOFF_NAME).upf: power/cabac_enc.upf
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHECKS)/upf.log: $(HANDOFF_OUT)/$(HANDOFF_NAME).upf $(HANDOFF_OUT)/$(HANDOFF_NAME).lef \
    $(HANDOFF_OUT)/$(HANDOFF_NAME)_supply.v scripts/upf_read.tcl scripts/handoff_check_upf.py
	$(call handoff_check,{ FLOW_HOME=$(FLOW_HOME) UPF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_NAME)_supply.v UPF_FILE=$< \
	    UPF_TOP=$(HANDOFF_NAME) UPF_OUT=$(HANDOFF_WORK)/upf_read.upf openroad -no_init -exit scripts/upf_read.tcl \
	    > $(HANDOFF_WORK)/upf_read.log 2>&1; echo "exit $$?" >> $(HANDOFF_WORK)/upf_read.log; } && \
	    python3 scripts/handoff_check_upf.py $< --lef $(HANDOFF_OUT)/$(HANDOFF_NAME).lef \
	    --read-log $(HANDOFF_WORK)/upf_read.log)
