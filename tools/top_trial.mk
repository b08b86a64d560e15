# TOP-LEVEL ROUTING TRIAL
# Four instances of the hand-off abstract in a 2 x 2 top whose ports laypnr places and routes. OpenROAD
# checks the routed DEF and draws it, and scripts/check_top_trial.py judges the whole. TOP_ABSTRACT names
# the abstract, by default the one that make handoff writes.
TOP_ABSTRACT ?= $(BUILD)/handoff/cabac_enc.lef
TOP_WORK := $(abspath $(BUILD)/top_trial)
TOP_THREADS = 4
TOP_ENV = TOP_THREADS=$(TOP_THREADS) TOP_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
    TOP_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    TOP_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    TOP_ABSTRACT=$(abspath $(TOP_ABSTRACT)) TOP_NETLIST=$(abspath flow/cabac_quad.v) TOP_WORK=$(TOP_WORK)

.PHONY: top-trial top-netlist top-trial-always
top-trial: $(TOP_WORK)/cabac_quad_routed.png $(TOP_WORK)/check.log

# The committed top follows the abstract's ports; this target writes it again.
top-netlist:
	python3 scripts/top_netlist.py $(TOP_ABSTRACT) --out flow/cabac_quad.v

# A record of the abstract's path, size and time, so that another abstract reruns the trial.
$(TOP_WORK)/abstract.txt: top-trial-always
	mkdir -p $(@D)
	ls -l --time-style=full-iso $(abspath $(TOP_ABSTRACT)) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

top-trial-always:

# ROUTE
$(TOP_WORK)/cabac_quad_routed.def: $(TOP_WORK)/abstract.txt flow/top_trial.tcl flow/cabac_quad.v scripts/top_netlist.py
	python3 scripts/top_netlist.py $(TOP_ABSTRACT) --out flow/cabac_quad.v --check
	rm -f $(TOP_WORK)/route_drc.rpt $(TOP_WORK)/congestion.rpt
	$(TOP_ENV) /usr/local/bin/laypnr -threads $(TOP_THREADS) -no_init -exit flow/top_trial.tcl \
	    > $(TOP_WORK)/route.log 2>&1 || { tail -20 $(TOP_WORK)/route.log; exit 1; }
	grep -h "LPN-0001\] \(global\|detailed\)_route" $(TOP_WORK)/route.log

# OPENROAD'S CHECK AND PICTURE
$(TOP_WORK)/openroad_reports.log: $(TOP_WORK)/cabac_quad_routed.def flow/top_trial_reports.tcl
	rm -f $(TOP_WORK)/openroad_drc.rpt
	$(TOP_ENV) TOP_DEF=$< openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top_trial_reports.tcl \
	    > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(TOP_WORK)/cabac_quad_routed.png: $(TOP_WORK)/cabac_quad_routed.def flow/top_trial_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) TOP_DEF=$< TOP_IMAGE=$@ \
	    openroad -gui -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top_trial_image.tcl \
	    > $(TOP_WORK)/image.log 2>&1 || { tail -20 $(TOP_WORK)/image.log; exit 1; }
	test -s $@

# OWN CHECK
# The log is kept only when the check passes, so a failed check runs again.
TOP_CHECK = python3 scripts/check_top_trial.py --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    --abstract $(abspath $(TOP_ABSTRACT)) --router-log $(TOP_WORK)/route.log --router-drc $(TOP_WORK)/route_drc.rpt \
    --openroad-log $(TOP_WORK)/openroad_reports.log --openroad-drc $(TOP_WORK)/openroad_drc.rpt

$(TOP_WORK)/check.log: $(TOP_WORK)/cabac_quad_routed.def $(TOP_WORK)/openroad_reports.log scripts/check_top_trial.py
	$(TOP_CHECK) $< > $@.tmp 2>&1; status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# FAULTS
# The check on faulty copies of the trial's inputs, each of which it must fail for the reason named: a pin
# moved in the abstract, a wire removed, a wire run into an instance, a router DRC report with markers that
# its log does not count, a report that is missing and one with a line that it cannot read.
TOP_FAULTS = $(TOP_WORK)/faults
TOP_FAULT_LOG = $(TOP_FAULTS)/$(1).log; test $$? -eq 1 && grep -h "$(2)" $(TOP_FAULTS)/$(1).log

.PHONY: top-trial-faults
top-trial-faults: $(TOP_WORK)/cabac_quad_routed.def $(TOP_WORK)/openroad_reports.log scripts/top_trial_faults.py \
    scripts/check_top_trial.py
	mkdir -p $(TOP_FAULTS)
	python3 scripts/top_trial_faults.py move-pin $(abspath $(TOP_ABSTRACT)) --name "se_data[0]" --amount 0.96 \
	    --out $(TOP_FAULTS)/moved_pin.lef
	python3 scripts/top_trial_faults.py drop-wire $< --name "bs_data_2[88]" --out $(TOP_FAULTS)/dropped_wire.def
	python3 scripts/top_trial_faults.py extend-wire $< --name "se_data_2[0]" --amount 2000 \
	    --out $(TOP_FAULTS)/into_instance.def
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M4\n' \
	    > $(TOP_FAULTS)/marker_drc.rpt
	printf 'violation type: Short\nunexpected line\n' > $(TOP_FAULTS)/unparsed_drc.rpt
	$(TOP_CHECK) $< --abstract $(TOP_FAULTS)/moved_pin.lef > $(call TOP_FAULT_LOG,moved_pin,nets open)
	$(TOP_CHECK) $(TOP_FAULTS)/dropped_wire.def > $(call TOP_FAULT_LOG,dropped_wire,nets open)
	$(TOP_CHECK) $(TOP_FAULTS)/into_instance.def > $(call TOP_FAULT_LOG,into_instance,obstructed layers)
	$(TOP_CHECK) $< --router-drc $(TOP_FAULTS)/marker_drc.rpt > $(call TOP_FAULT_LOG,marker,DRC markers from the router)
	$(TOP_CHECK) $< --router-drc $(TOP_FAULTS)/missing_drc.rpt > $(call TOP_FAULT_LOG,missing,No such file)
	$(TOP_CHECK) $< --router-drc $(TOP_FAULTS)/unparsed_drc.rpt > $(call TOP_FAULT_LOG,unparsed,cannot parse)
