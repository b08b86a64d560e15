.DELETE_ON_ERROR:
.PHONY: all sram-views synth floorplan place signoff-early

all: place

SRAM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lib)
ICG_VIEWS = build/views/icg_views.txt

# The synthesis and layout includes in tools/ hold the tool commands.
include $(wildcard tools/*.mk)
include eco.mk

# SRAM VIEWS
# Run-time copies of the kit's SRAM views without their placeholder power.
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py --out build/views

# Copies of the kit's sequential views whose clock gates pass the clock whatever SE holds, for timing
# views that hold scan_en.
$(ICG_VIEWS): scripts/icg_views.py
	python3 scripts/icg_views.py --out build/views > $@.tmp
	mv $@.tmp $@

# LAYOUT
floorplan: layout-floorplan
place: layout-place

# SIGN-OFF
signoff-early: synth
	signoff run signoff/cabac_enc.toml --early $(SYNTH_DIR)/cabac_enc.v

# CONTINUOUS INTEGRATION
# The model's tests, the lock, the bench with its coverage and mutants, the RC_ROWS unit testbench, then synthesis
# and the flow through placement, held to the floorplan targets and the UPF, equivalence with the RTL and the
# early sign-off.
CI_DIR = build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage

.PHONY: ci ci-function ci-model ci-layout
ci: ci-model ci-function rc-rows-unit ci-layout

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_handoff_pins.py

# The mutant check runs on two cores. At eight, the sign-off command once failed to start a run's script
# ('Text file busy') while another run was being forked, and fewer runs side by side make that rarer.
ci-function:
	signoff lock
	signoff run signoff/cabac_enc.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j 8
	signoff run signoff/cabac_enc.toml --only mutants --out $(CI_DIR)/mutants -j 2

ci-layout: synth layout-place layout-check upf-layout-placed layout-equiv
	signoff run signoff/cabac_enc.toml --early $(LAYOUT_WORK)/cabac_enc_placed.def --out $(CI_DIR)/early -j 8

# PICTURE FOR THE README
doc/images/cabac_enc_routed.png: $(LAYOUT_WORK)/cabac_enc_routed.png
	convert $< -resize 640x -colors 64 $@

# PICTURE OF THE TOP-LEVEL ROUTING TRIAL
doc/images/cabac_quad_routed.png: $(TOP_WORK)/cabac_quad_routed.png
	cp $< $@

# OWN CHECKS
# Unknowns after reset, the UPF read into OpenROAD, the power-off netlist simulation and the layout
# held to the UPF. OWN_NETLIST, OWN_DESIGN and OWN_RESULTS point the checks at another synthesized netlist,
# RTL and routed database (the ECO's), with their work in OWN_WORK.
OWN_NETLIST ?= $(SYNTH_DIR)/cabac_enc.v
OWN_DESIGN ?= design.json
OWN_RESULTS ?= $(LAYOUT_RESULTS)
OWN_WORK ?= build/verif
OWN_LAYOUT_WORK ?= build/layout_scripts

.PHONY: reset-xcheck upf-read power-off-sim upf-layout
reset-xcheck: synth
	python3 scripts/reset_xcheck.py --design $(OWN_DESIGN) --netlist $(OWN_NETLIST) --work $(OWN_WORK)/reset_xcheck

upf-read: synth
	mkdir -p $(OWN_WORK)/upf
	UPF_NETLIST=$(OWN_NETLIST) UPF_FILE=power/cabac_enc.upf UPF_OUT=$(OWN_WORK)/upf/openroad.upf \
	    openroad -no_init -exit scripts/upf_read.tcl

power-off-sim: synth
	python3 scripts/power_off_sim.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/power_off

# The routed netlist takes its switched cells from the DEF beside it.
.PHONY: power-off-sim-routed
power-off-sim-routed:
	python3 scripts/power_off_sim.py --netlist $(OWN_RESULTS)/6_final.v --work $(OWN_WORK)/power_off_routed

# Each cell's domain is read from the layout (its place against the region and its supply pins), on the
# routed DEF for sign-off and on the placed one in CI.
.PHONY: upf-layout-placed
upf-layout:
	python3 scripts/check_upf_layout.py --def $(OWN_RESULTS)/6_final.def --netlist $(OWN_NETLIST)

upf-layout-placed: layout-place
	python3 scripts/check_upf_layout.py --def $(LAYOUT_WORK)/cabac_enc_placed.def --netlist $(SYNTH_DIR)/cabac_enc.v

# Latency from a row's bit count at the rate controller to the stream's next QP, on the RTL with the
# testbench's controller probes, against the specification's 12 cycles.
.PHONY: qp-latency
qp-latency:
	python3 scripts/qp_latency.py

# LAYOUT STAGE CHECKS
# Scan shift through every chain, the idle-to-full power ratio and the clock tree report. Each reads the newest
# stage database that the flow has left, and none of them runs the flow.
.PHONY: scan-shift power-ratio clock-report
scan-shift:
	python3 scripts/scan_shift_sim.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/scan_shift

power-ratio: $(SRAM_VIEWS)
	python3 scripts/power_ratio.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/power_ratio

# Power by unit, clock, supply and cell class, and the nets that toggle in the idle window. The dumps of
# power-ratio's work folder are taken where they are newer than the database.
.PHONY: power-breakdown
POWER_ACTIVITY ?= $(OWN_LAYOUT_WORK)/power_ratio

power-breakdown: $(SRAM_VIEWS) power-ratio
	python3 scripts/power_breakdown.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/power_breakdown \
	    --activity $(POWER_ACTIVITY)

clock-report: $(SRAM_VIEWS)
	python3 scripts/clock_report.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/clock_report

# HOLD BUFFERS AND CLOCK TREES
# The hold buffers of the routed database by the kind of path that needed them, each mode and corner in a
# session of its own, four side by side. Then the clock trees' skew, insertion, leaves and gates, with the
# power per level from the workload window of a finished power-ratio run (CLOCK_ACTIVITY) on the database
# that it simulated (CLOCK_POWER_RESULTS), whose tree must equal that of OWN_RESULTS.
CLOCK_ACTIVITY ?= $(OWN_LAYOUT_WORK)/power_ratio
CLOCK_POWER_RESULTS ?= $(OWN_RESULTS)

.PHONY: hold-kinds clock-tree-stats
hold-kinds: $(SRAM_VIEWS) $(ICG_VIEWS)
	python3 scripts/hold_kinds.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/hold_kinds --jobs 4

clock-tree-stats: $(SRAM_VIEWS) power-ratio
	python3 scripts/clock_tree_stats.py --results $(OWN_RESULTS) --power-results $(CLOCK_POWER_RESULTS) \
	    --activity $(CLOCK_ACTIVITY) --work $(OWN_LAYOUT_WORK)/clock_tree_stats

# SIGN-OFF
# From a clean checkout to the GDS and its sign-off in every mode, every own check on the same database, the
# hand-off views, each read back, and the timing models compared arc by arc against release 1.2's. The run records
# its figures in runs/signoff.csv. Failures here are the next work.
SIGNOFF_ARGS ?= --record

.PHONY: signoff signoff-own handoff-compare
signoff: layout-finish
	signoff run signoff/cabac_enc.toml -j 8 $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) -k -j 4 signoff-own || status=1; \
	    $(MAKE) -k -j 4 handoff || status=1; \
	    $(MAKE) handoff-compare || status=1; exit $$status

# Release 1.3 is a new base-layer release, so every arc may move against release 1.2's models; the table lists
# those that did. Release 1.2's models are kept compressed in tools/release_1_2 (they carry the name of the tool
# that wrote them). A pin or arc in one model only still fails.
HANDOFF_BASE_DIR = build/handoff_1_2
HANDOFF_BASE_MODELS = $(wildcard tools/release_1_2/lib/*.lib.xz)

handoff-compare: $(HANDOFF_BASE_MODELS)
	mkdir -p $(HANDOFF_BASE_DIR)/lib
	for model in $(HANDOFF_BASE_MODELS); do xz -dc $$model > $(HANDOFF_BASE_DIR)/lib/$$(basename $$model .xz) || exit 1; done
	rm -f $(HANDOFF_DIR)/compare_1_2.txt
	status=0; for model in $(notdir $(HANDOFF_MODELS)); do \
	    echo "$$model" >> $(HANDOFF_DIR)/compare_1_2.txt; \
	    python3 scripts/liberty_diff.py $(HANDOFF_BASE_DIR)/lib/$$model $(HANDOFF_DIR)/lib/$$model --unbounded \
	        >> $(HANDOFF_DIR)/compare_1_2.txt || status=1; \
	done; grep -A8 "^cabac_enc" $(HANDOFF_DIR)/compare_1_2.txt; exit $$status

signoff-own: qp-latency layout-check upf-layout-placed reset-xcheck power-off-sim power-off-sim-routed upf-read upf-layout scan-shift power-ratio \
    clock-report layout-eco-timing clock-pin-skew power-breakdown hold-kinds clock-tree-stats

# CLOCK PIN SKEW
# The skew between the core_clk and ctl_clk pins that the paths between the clocks leave to the chip, from
# the ECO timing view.
.PHONY: clock-pin-skew
clock-pin-skew: layout-eco-timing
	python3 scripts/clock_pin_skew.py --view $(ECO_TIMING_DIR)
