# TOP-LEVEL ROUTING TRIALS
# Four instances of a hand-off abstract in a 2 x 2 top whose ports laypnr places and routes: the 850 MHz grade
# (TRIAL full), the compact derivative in the second chip's slots (TRIAL compact) and the 128-record derivative in
# the full-size slots (TRIAL se128). OpenROAD checks each
# routed DEF and draws it, and scripts/check_top_trial.py judges the whole. The abstracts and bump tables are by
# default those that make handoff and the layouts write; TOP_ABSTRACT.<trial> and TOP_BUMPS.<trial> name others.
TOP_TRIALS = full compact se128
TOP_THREADS = 4
TOP_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TOP_BUMPS_FILE = layout/results/asap7/cabac_enc/base/bumps.csv

TOP_ABSTRACT.full ?= $(GRADE_BUILD.850mhz)/handoff/cabac_enc.lef
TOP_BUMPS.full ?= $(GRADE_BUILD.850mhz)/$(TOP_BUMPS_FILE)
TOP_WORK.full := $(abspath $(GRADE_BUILD.850mhz)/top_trial)
TOP_NAME.full = cabac_quad
TOP_FLOORPLAN.full = flow/top_trial_cabac_enc.tcl
TOP_SLOT.full =

TOP_ABSTRACT.compact ?= $(GRADE_BUILD.compact)/handoff/cabac_enc_compact.lef
TOP_BUMPS.compact ?= $(GRADE_BUILD.compact)/$(TOP_BUMPS_FILE)
TOP_WORK.compact := $(abspath $(GRADE_BUILD.850mhz)/top_trial_compact)
TOP_NAME.compact = cabac_quad_compact
TOP_FLOORPLAN.compact = flow/top_trial_compact.tcl
TOP_SLOT.compact = --slot-size 172.000 122.000

TOP_ABSTRACT.se128 ?= $(GRADE_BUILD.se128)/handoff/cabac_enc_se128.lef
TOP_BUMPS.se128 ?= $(GRADE_BUILD.se128)/$(TOP_BUMPS_FILE)
TOP_WORK.se128 := $(abspath $(GRADE_BUILD.850mhz)/top_trial_se128)
TOP_NAME.se128 = cabac_quad_se128
TOP_FLOORPLAN.se128 = flow/top_trial_se128.tcl
TOP_SLOT.se128 =
# The SRAMs that the block places and the merge leaves undrawn; the derivative has no 64x64.
TOP_EXTERNAL.se128 = fakeregfile_128x64 fakeram_256x64

TOP_ENV = TOP_THREADS=$(TOP_THREADS) TOP_PLATFORM=$(FLOW_HOME)/platforms/asap7 TOP_TECH_LEF=$(TOP_TECH_LEF) \
    TOP_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    TOP_ABSTRACT=$(abspath $(TOP_ABSTRACT.$(1))) TOP_NETLIST=$(abspath flow/$(TOP_NAME.$(1)).v) \
    TOP_FLOORPLAN=$(abspath $(TOP_FLOORPLAN.$(1))) TOP_WORK=$(TOP_WORK.$(1))
TOP_CHECK = python3 scripts/check_top_trial.py --tech-lef $(TOP_TECH_LEF) --abstract $(abspath $(TOP_ABSTRACT.$(1))) \
    --router-log $(TOP_WORK.$(1))/route.log --router-drc $(TOP_WORK.$(1))/route_drc.rpt \
    --openroad-log $(TOP_WORK.$(1))/openroad_reports.log --openroad-drc $(TOP_WORK.$(1))/openroad_drc.rpt \
    --floorplan $(TOP_WORK.$(1))/floorplan.txt --bumps $(TOP_BUMPS.$(1)) $(TOP_SLOT.$(1)) \
    --pending signoff/pending --pending-key $(TOP_NAME.$(1)):top_trial:openroad_drc

.PHONY: top-trial top-netlist top-trial-always top-trial-faults
top-trial: $(foreach trial,$(TOP_TRIALS),$(TOP_WORK.$(trial))/$(TOP_NAME.$(trial))_routed.png \
    $(TOP_WORK.$(trial))/check.log $(TOP_WORK.$(trial))/$(TOP_NAME.$(trial)).gds)
top-trial-faults: $(foreach trial,$(TOP_TRIALS),top-trial-faults-$(trial))
top-trial-always:

# The committed tops follow the abstracts' ports; this target writes them again.
top-netlist:
	$(foreach trial,$(TOP_TRIALS),python3 scripts/top_netlist.py $(TOP_ABSTRACT.$(trial)) --top $(TOP_NAME.$(trial)) \
	    --out flow/$(TOP_NAME.$(trial)).v;)

define top_trial_rules
# A record of the abstract's and bump table's path, size and time, so that others rerun the trial.
$(TOP_WORK.$(1))/abstract.txt: top-trial-always
	mkdir -p $$(@D)
	ls -l --time-style=full-iso $(abspath $(TOP_ABSTRACT.$(1))) $(abspath $(TOP_BUMPS.$(1))) > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# ROUTE
$(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def: $(TOP_WORK.$(1))/abstract.txt flow/top_trial.tcl $(TOP_FLOORPLAN.$(1)) \
    flow/$(TOP_NAME.$(1)).v scripts/top_netlist.py
	python3 scripts/top_netlist.py $(TOP_ABSTRACT.$(1)) --top $(TOP_NAME.$(1)) --out flow/$(TOP_NAME.$(1)).v --check
	rm -f $(TOP_WORK.$(1))/route_drc.rpt $(TOP_WORK.$(1))/congestion.rpt
	$(call TOP_ENV,$(1)) /usr/local/bin/laypnr -threads $(TOP_THREADS) -no_init -exit flow/top_trial.tcl \
	    > $(TOP_WORK.$(1))/route.log 2>&1 || { tail -20 $(TOP_WORK.$(1))/route.log; exit 1; }
	grep -h "LPN-0001\] \(global\|detailed\)_route" $(TOP_WORK.$(1))/route.log

# OPENROAD'S CHECK AND PICTURE
$(TOP_WORK.$(1))/openroad_reports.log: $(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def flow/top_trial_reports.tcl
	rm -f $(TOP_WORK.$(1))/openroad_drc.rpt
	$(call TOP_ENV,$(1)) TOP_DEF=$$< openroad -threads $(TOP_THREADS) -no_init -no_splash -exit \
	    flow/top_trial_reports.tcl > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.png: $(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def flow/top_trial_image.tcl
	QT_QPA_PLATFORM=offscreen $(call TOP_ENV,$(1)) TOP_DEF=$$< TOP_IMAGE=$$@ \
	    openroad -gui -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top_trial_image.tcl \
	    > $(TOP_WORK.$(1))/image.log 2>&1 || { tail -20 $(TOP_WORK.$(1))/image.log; exit 1; }
	test -s $$@

# GDS
# The top's wires with the four instances taken from the block's GDS, its dates set to zero.
$(TOP_WORK.$(1))/$(TOP_NAME.$(1)).gds: $(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def scripts/top_gds.py scripts/gds_dates.py
	python3 scripts/top_gds.py $$< --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --lef $(TOP_TECH_LEF) $(abspath $(TOP_ABSTRACT.$(1))) --gds $(abspath $(basename $(TOP_ABSTRACT.$(1))).gds) \
	    --external $(or $(TOP_EXTERNAL.$(1)),$(SRAM_MACROS)) --out $(TOP_WORK.$(1))/merge.gds > $(TOP_WORK.$(1))/gds.log 2>&1; status=$$$$?; \
	    grep "^TOP GDS" $(TOP_WORK.$(1))/gds.log; test $$$$status -eq 0
	python3 scripts/gds_dates.py fix $(TOP_WORK.$(1))/merge.gds
	mv $(TOP_WORK.$(1))/merge.gds $$@

# OWN CHECK
# The log is kept only when the check passes, so a failed check runs again.
$(TOP_WORK.$(1))/check.log: $(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def $(TOP_WORK.$(1))/openroad_reports.log \
    scripts/check_top_trial.py signoff/pending
	$(call TOP_CHECK,$(1)) $$< > $$@.tmp 2>&1; status=$$$$?; cat $$@.tmp; test $$$$status -eq 0 && mv $$@.tmp $$@

# FAULTS
# The check on faulty copies of the trial's inputs, each of which it must fail for the reason named: a pin
# moved in the abstract, a wire removed, a wire run into an instance, a router DRC report with markers that
# its log does not count, a report that is missing and one with a line that it cannot read, a die moved off
# the bump grid and out of its slot, and an open-item list whose count of OpenROAD's markers is not the check's.
top-trial-faults-$(1): $(TOP_WORK.$(1))/$(TOP_NAME.$(1))_routed.def $(TOP_WORK.$(1))/openroad_reports.log \
    scripts/top_trial_faults.py scripts/check_top_trial.py
	mkdir -p $(TOP_WORK.$(1))/faults
	python3 scripts/top_trial_faults.py move-pin $(abspath $(TOP_ABSTRACT.$(1))) --name "se_data[0]" --amount 0.96 \
	    --out $(TOP_WORK.$(1))/faults/moved_pin.lef
	python3 scripts/top_trial_faults.py drop-wire $$< --name "bs_data_2[88]" --out $(TOP_WORK.$(1))/faults/dropped_wire.def
	python3 scripts/top_trial_faults.py extend-wire $$< --name "se_data_2[0]" --amount 2000 \
	    --out $(TOP_WORK.$(1))/faults/into_instance.def
	python3 scripts/top_trial_faults.py move-instance $$< --name u_enc3 --amount 300 \
	    --out $(TOP_WORK.$(1))/faults/moved_instance.def
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M4\n' \
	    > $(TOP_WORK.$(1))/faults/marker_drc.rpt
	printf 'violation type: Short\nunexpected line\n' > $(TOP_WORK.$(1))/faults/unparsed_drc.rpt
	printf '$(TOP_NAME.$(1)):top_trial:openroad_drc  999 markers\n' > $(TOP_WORK.$(1))/faults/pending
	$(call TOP_CHECK,$(1)) $$< --abstract $(TOP_WORK.$(1))/faults/moved_pin.lef \
	    > $(call TOP_FAULT_LOG,$(1),moved_pin,nets open)
	$(call TOP_CHECK,$(1)) $(TOP_WORK.$(1))/faults/dropped_wire.def > $(call TOP_FAULT_LOG,$(1),dropped_wire,nets open)
	$(call TOP_CHECK,$(1)) $(TOP_WORK.$(1))/faults/into_instance.def \
	    > $(call TOP_FAULT_LOG,$(1),into_instance,obstructed layers)
	$(call TOP_CHECK,$(1)) $(TOP_WORK.$(1))/faults/moved_instance.def \
	    > $(call TOP_FAULT_LOG,$(1),moved_instance,off the chip's grid)
	$(call TOP_CHECK,$(1)) $$< --router-drc $(TOP_WORK.$(1))/faults/marker_drc.rpt \
	    > $(call TOP_FAULT_LOG,$(1),marker,DRC markers from the router)
	$(call TOP_CHECK,$(1)) $$< --router-drc $(TOP_WORK.$(1))/faults/missing_drc.rpt \
	    > $(call TOP_FAULT_LOG,$(1),missing,No such file)
	$(call TOP_CHECK,$(1)) $$< --router-drc $(TOP_WORK.$(1))/faults/unparsed_drc.rpt \
	    > $(call TOP_FAULT_LOG,$(1),unparsed,cannot parse)
	$(call TOP_CHECK,$(1)) $$< --pending $(TOP_WORK.$(1))/faults/pending \
	    > $(call TOP_FAULT_LOG,$(1),pending,lists 999 markers)
endef

TOP_FAULT_LOG = $(TOP_WORK.$(1))/faults/$(2).log; test $$$$? -eq 1 && grep -h "$(3)" $(TOP_WORK.$(1))/faults/$(2).log

$(foreach trial,$(TOP_TRIALS),$(eval $(call top_trial_rules,$(trial))))
