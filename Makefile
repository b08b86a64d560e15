.DELETE_ON_ERROR:
.PHONY: all sram-views synth floorplan place signoff-early

all: place

# SPEED GRADE AND DERIVATIVE
# GRADE picks the clocks, the design file, the flow configuration, the sign-off configuration, the build
# folder and the cell name of the hand-off views, and reaches every tool as CABAC_GRADE, from which the
# constraints take their periods. The 850 MHz grade builds in build/ as releases 1.0 to 1.3 did. GRADE=compact
# builds the compact derivative, cabac_enc_compact: the 850 MHz grade's netlist and clocks in the outline of a
# 172 x 122 um slot. Its database keeps the RTL's name, cabac_enc, and only its hand-off views are renamed.
# GRADE=se128 builds cabac_enc_se128, the 850 MHz grade with 128-record FIFOs, from its own design file, in the
# full-size outline, and renames its hand-off views in the same way.
GRADE ?= 850mhz
GRADE_BUILD.850mhz = build
GRADE_BUILD.1ghz = build/1ghz
GRADE_BUILD.compact = build/compact
GRADE_BUILD.se128 = build/se128
GRADE_DESIGN.850mhz = design.json
GRADE_DESIGN.1ghz = design_1ghz.json
GRADE_DESIGN.compact = design_compact.json
GRADE_DESIGN.se128 = design_se128.json
GRADE_SIGNOFF.850mhz = cabac_enc
GRADE_SIGNOFF.1ghz = cabac_enc_1ghz
GRADE_SIGNOFF.compact = cabac_enc_compact
GRADE_SIGNOFF.se128 = cabac_enc_se128
GRADE_CLOCKS.850mhz = 850mhz
GRADE_CLOCKS.1ghz = 1ghz
GRADE_CLOCKS.compact = 850mhz
GRADE_CLOCKS.se128 = 850mhz
GRADE_FLOW_CONFIG.850mhz = flow/config.mk
GRADE_FLOW_CONFIG.1ghz = flow/config.mk
GRADE_FLOW_CONFIG.compact = flow/config_compact.mk
GRADE_FLOW_CONFIG.se128 = flow/config_se128.mk
GRADE_CELL.850mhz = cabac_enc
GRADE_CELL.1ghz = cabac_enc
GRADE_CELL.compact = cabac_enc_compact
GRADE_CELL.se128 = cabac_enc_se128

ifeq ($(GRADE_BUILD.$(GRADE)),)
$(error GRADE is '$(GRADE)', and must be 850mhz, 1ghz, compact or se128)
endif
BUILD = $(GRADE_BUILD.$(GRADE))
DESIGN_JSON = $(GRADE_DESIGN.$(GRADE))
FLOW_CONFIG = $(GRADE_FLOW_CONFIG.$(GRADE))
SIGNOFF_NAME = $(GRADE_SIGNOFF.$(GRADE))
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_NAME)
HANDOFF_NAME = $(GRADE_CELL.$(GRADE))
export CABAC_GRADE := $(GRADE_CLOCKS.$(GRADE))

SRAM_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lib)
ICG_VIEWS = $(BUILD)/views/icg_views.txt

# The synthesis and layout includes in tools/ hold the tool commands.
include $(wildcard tools/*.mk)
include eco.mk

# SRAM VIEWS
# Run-time copies of the kit's SRAM views without their placeholder power.
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py --out $(BUILD)/views

# Copies of the kit's sequential views whose clock gates pass the clock whatever SE holds, for timing
# views that hold scan_en.
$(ICG_VIEWS): scripts/icg_views.py
	mkdir -p $(@D)
	python3 scripts/icg_views.py --out $(BUILD)/views > $@.tmp
	mv $@.tmp $@

# LAYOUT
floorplan: layout-floorplan
place: layout-place

# SIGN-OFF
signoff-early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/cabac_enc.v --out $(BUILD)/signoff_early

# CONTINUOUS INTEGRATION
# The model's tests, the lock, the bench with its coverage and mutants, the RC_ROWS and level unit testbenches,
# the port-rules testbench and the SE capacity tests, then synthesis
# and the flow through placement, held to the floorplan targets and the UPF, equivalence with the RTL and the
# early sign-off. The 1 GHz grade gets its design file, lock, design and bench checks, and synthesis and placement
# held to the floorplan targets, beside the mutant check.
CI_DIR = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage
CI_GRADE_CHECKS ?= lock,design,bench
CI_THREADS ?= 8

.PHONY: ci ci-function ci-model ci-layout ci-mutants ci-side ci-1ghz ci-compact ci-se128 ci-grade ci-grade-function
ci: ci-model ci-function rc-rows-unit rc-level-unit port-rules se-capacity se-capacity-seen ci-side ci-layout

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_handoff_pins.py tests/test_handoff_name.py \
	    tests/test_handoff_lef_same.py tests/test_gds_library.py tests/test_gds_dates.py

ci-function:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(CI_THREADS)

# The mutant check runs on two cores. At eight, the sign-off command once failed to start a run's script
# ('Text file busy') while another run was being forked, and fewer runs side by side make that rarer. The
# 1 GHz grade's checks take the other six.
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants -j 2

ci-side:
	$(MAKE) --no-print-directory --output-sync=target -k -j 4 ci-mutants ci-1ghz ci-compact ci-se128

ci-1ghz: design-json-check
	$(MAKE) --no-print-directory -j 1 GRADE=1ghz CI_THREADS=6 SYNTH_THREADS=6 LAYOUT_THREADS=6 ci-grade

# The compact derivative gets its design file, pin table and lock checked, and synthesis and placement in the
# slot held to the floorplan targets.
ci-compact: design-json-check pins-compact-check
	$(MAKE) --no-print-directory -j 1 GRADE=compact CI_GRADE_CHECKS=lock,design CI_THREADS=4 SYNTH_THREADS=4 \
	    LAYOUT_THREADS=4 ci-grade

# The 128-record derivative gets its design file and lock checked, the design check on its sources, and
# synthesis and placement held to the floorplan targets. The bench runs on it in sign-off.
ci-se128: design-json-check
	$(MAKE) --no-print-directory -j 1 GRADE=se128 CI_GRADE_CHECKS=lock,design CI_THREADS=3 SYNTH_THREADS=3 \
	    LAYOUT_THREADS=3 ci-grade

ci-grade: ci-grade-function synth layout-place layout-check

ci-grade-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GRADE_CHECKS) --out $(CI_DIR)/function -j $(CI_THREADS)

ci-layout: synth layout-place layout-check upf-layout-placed layout-equiv
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_WORK)/cabac_enc_placed.def --out $(CI_DIR)/early -j $(CI_THREADS)

# DESIGN FILES OF THE 1 GHZ GRADE AND THE DERIVATIVES
# design_1ghz.json, design_compact.json and design_se128.json are written by scripts/grade_design.py from
# design.json, with the grade's clocks or the derivative's flow configuration, sources, define and macros, and the check fails where a committed file
# (GRADE_DESIGN_FILE, COMPACT_DESIGN_FILE) differs from what the generator writes.
GRADE_DESIGN_FILE ?= design_1ghz.json
COMPACT_DESIGN_FILE ?= design_compact.json
COMPACT_DESIGN_ARGS = design.json --grade 850mhz --flow-config flow/config_compact.mk
SE128_DESIGN_FILE ?= design_se128.json
SE128_DESIGN_ARGS = design.json --grade 850mhz --flow-config flow/config_se128.mk \
    --source rtl/sram_64x64.sv=rtl/se128/sram_64x64.sv --define CABAC_SE_DEPTH=128 --macros fakeregfile_128x64 fakeram_256x64

.PHONY: design-json design-json-check
design-json:
	python3 scripts/grade_design.py design.json --grade 1ghz --out design_1ghz.json
	python3 scripts/grade_design.py $(COMPACT_DESIGN_ARGS) --out design_compact.json
	python3 scripts/grade_design.py $(SE128_DESIGN_ARGS) --out design_se128.json

design-json-check:
	python3 scripts/grade_design.py design.json --grade 1ghz --check $(GRADE_DESIGN_FILE)
	python3 scripts/grade_design.py $(COMPACT_DESIGN_ARGS) --check $(COMPACT_DESIGN_FILE)
	python3 scripts/grade_design.py $(SE128_DESIGN_ARGS) --check $(SE128_DESIGN_FILE)

# PIN TABLE OF THE COMPACT DERIVATIVE
# The full-size block's pins moved to the derivative's edges. The windows are those of flow/io_pins.tcl on the
# derivative's floorplan: west and east from 1 um above the region to 1 um below the die's top, north from 2 um
# east of the macros to 1 um inside the die's east edge.
COMPACT_PINS_FILE ?= flow/pins_compact.csv
COMPACT_PINS_ARGS = flow/pins.csv --die 182.088 133.650 --new-die 171.990 121.770 --side-window 47.060 120.770 \
    --north-window 135.580 170.990

.PHONY: pins-compact pins-compact-check
pins-compact:
	python3 scripts/pin_derive.py $(COMPACT_PINS_ARGS) --out flow/pins_compact.csv

pins-compact-check:
	python3 scripts/pin_derive.py $(COMPACT_PINS_ARGS) --check $(COMPACT_PINS_FILE)

# BUMP SOURCES OF THE COMPACT DERIVATIVE
# The drop analysis is fed at the derivative's own bump pads, which the routed layout's M9 supply pins give
# (make GRADE=compact layout-power-sources). The sign-off file is written from them here.
COMPACT_BUMPS = signoff/cabac_enc_compact.bumps.toml

.PHONY: compact-bumps
compact-bumps: $(GRADE_BUILD.compact)/layout/power_sources.toml
	{ echo "# POWER: BUMPS OF THE COMPACT DERIVATIVE"; \
	  echo "# Generated by make compact-bumps from the M9 supply pins under the bump pads of the derivative's routed"; \
	  echo "# layout (flow/power_sources.tcl). Write it again whenever the outline or the bump array changes."; \
	  echo "[power]"; cat $<; } > $(COMPACT_BUMPS)

# PICTURES FOR THE README
# One of each grade's routed layout and the compact derivative's, each made with its own GRADE.
README_PICTURE.850mhz = doc/images/cabac_enc_routed.png
README_PICTURE.1ghz = doc/images/cabac_enc_1ghz_routed.png
README_PICTURE.compact = doc/images/cabac_enc_compact_routed.png
README_PICTURE.se128 = doc/images/cabac_enc_se128_routed.png

.PHONY: readme-picture
readme-picture: $(README_PICTURE.$(GRADE))

$(README_PICTURE.$(GRADE)): $(LAYOUT_WORK)/cabac_enc_routed.png
	convert $< -resize 640x -colors 64 $@

# PICTURES OF THE TOP-LEVEL ROUTING TRIALS
.PHONY: top-trial-pictures
top-trial-pictures: $(foreach trial,$(TOP_TRIALS),doc/images/$(TOP_NAME.$(trial))_routed.png)

doc/images/%_routed.png: $(GRADE_BUILD.850mhz)/top_trial/%_routed.png
	cp $< $@

doc/images/cabac_quad_compact_routed.png: $(GRADE_BUILD.850mhz)/top_trial_compact/cabac_quad_compact_routed.png
	cp $< $@

doc/images/cabac_quad_se128_routed.png: $(GRADE_BUILD.850mhz)/top_trial_se128/cabac_quad_se128_routed.png
	cp $< $@

# OWN CHECKS
# Unknowns after reset, the UPF read into OpenROAD, the power-off netlist simulation and the layout
# held to the UPF. OWN_NETLIST, OWN_DESIGN and OWN_RESULTS point the checks at another synthesized netlist,
# RTL and routed database (the ECO's), with their work in OWN_WORK.
OWN_NETLIST ?= $(SYNTH_DIR)/cabac_enc.v
OWN_DESIGN ?= $(DESIGN_JSON)
OWN_RESULTS ?= $(LAYOUT_RESULTS)
OWN_WORK ?= $(BUILD)/verif
OWN_LAYOUT_WORK ?= $(BUILD)/layout_scripts
OWN_VIEWS = $(BUILD)/views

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
# testbench's controller probes at the grade's clock, against the specification's 12 cycles.
.PHONY: qp-latency
qp-latency:
	python3 scripts/qp_latency.py --design $(OWN_DESIGN) --work $(OWN_WORK)/qp_latency

# LAYOUT STAGE CHECKS
# Scan shift through every chain, the idle-to-full power ratio and the clock tree report. Each reads the newest
# stage database that the flow has left, and none of them runs the flow. The power windows are simulated at the
# first clock period of the grade's design file.
.PHONY: scan-shift power-ratio clock-report
scan-shift:
	python3 scripts/scan_shift_sim.py --results $(OWN_RESULTS) --work $(OWN_LAYOUT_WORK)/scan_shift

power-ratio: $(SRAM_VIEWS)
	python3 scripts/power_ratio.py --results $(OWN_RESULTS) --views $(OWN_VIEWS) --design $(OWN_DESIGN) \
	    --work $(OWN_LAYOUT_WORK)/power_ratio

# Power by unit, clock, supply and cell class, and the nets that toggle in the idle window. The dumps of
# power-ratio's work folder are taken where they are newer than the database.
.PHONY: power-breakdown
POWER_ACTIVITY ?= $(OWN_LAYOUT_WORK)/power_ratio

power-breakdown: $(SRAM_VIEWS) power-ratio
	python3 scripts/power_breakdown.py --results $(OWN_RESULTS) --views $(OWN_VIEWS) --design $(OWN_DESIGN) \
	    --work $(OWN_LAYOUT_WORK)/power_breakdown --activity $(POWER_ACTIVITY)

clock-report: $(SRAM_VIEWS)
	python3 scripts/clock_report.py --results $(OWN_RESULTS) --views $(OWN_VIEWS) --work $(OWN_LAYOUT_WORK)/clock_report

# HOLD BUFFERS AND CLOCK TREES
# The hold buffers of the routed database by the kind of path that needed them, each mode and corner in a
# session of its own, four side by side. Then the clock trees' skew, insertion, leaves and gates, with the
# power per level from the workload window of a finished power-ratio run (CLOCK_ACTIVITY) on the database
# that it simulated (CLOCK_POWER_RESULTS), whose tree must equal that of OWN_RESULTS.
CLOCK_ACTIVITY ?= $(OWN_LAYOUT_WORK)/power_ratio
CLOCK_POWER_RESULTS ?= $(OWN_RESULTS)

.PHONY: hold-kinds clock-tree-stats
hold-kinds: $(SRAM_VIEWS) $(ICG_VIEWS)
	python3 scripts/hold_kinds.py --results $(OWN_RESULTS) --views $(OWN_VIEWS) --work $(OWN_LAYOUT_WORK)/hold_kinds \
	    --jobs 4

clock-tree-stats: $(SRAM_VIEWS) power-ratio
	python3 scripts/clock_tree_stats.py --results $(OWN_RESULTS) --power-results $(CLOCK_POWER_RESULTS) \
	    --views $(OWN_VIEWS) --design $(OWN_DESIGN) --activity $(CLOCK_ACTIVITY) --work $(OWN_LAYOUT_WORK)/clock_tree_stats

# SIGN-OFF
# From a clean checkout to the GDS and its sign-off in every mode, for each grade of GRADES: both speed grades,
# the compact derivative and the 128-record derivative. The layouts run one after the other, eight threads
# each. Then each grade's sign-off run, every own check on the same database and the hand-off views, each read
# back, run with up to three grades side by side (log in the grade's build folder). Then each layout's timing
# models are compared arc by arc with release 1.9's (handoff-compare), the three top-level trials run on the
# abstracts just written, with their faults test, every hand-off folder's cell names are read, the 128-record
# derivative's abstract is held to the 850 MHz grade's, and the library of the three blocks is checked. Last,
# every layout's routed netlist, DEF and GDS are held to release 1.9's sha256 (base-unchanged). A subset of
# GRADES that leaves out a trial's or the library's layout fails. Each run records its figures in
# runs/signoff.csv under its configuration's name. A grade that fails leaves the others to finish, and make
# signoff then fails.
GRADES ?= 850mhz 1ghz compact se128
TOP_TRIAL_GRADES = full:850mhz compact:compact se128:se128
SIGNOFF_ARGS ?= --record
SIGNOFF_THREADS ?= 8
OWN_THREADS ?= 4
SIDE_SIGNOFF_THREADS ?= 5
SIDE_OWN_THREADS ?= 2
# At most three grades' sign-off runs side by side: one run at eight threads peaked at 19 GB, and three at five
# threads each fitted the machine's 47 GB in release 1.7's run. A fourth starts when one of them ends.
SIDE_JOBS ?= 3
SIGNOFF_SUMMARY = ^SIGNOFF \|^PASS \|^FAIL \|^ERROR\|^[A-Z][A-Z -]* \(PASS\|FAIL\)\|\*\*\*

.PHONY: signoff signoff-grade signoff-own handoff-compare
signoff:
	@status=0; ready=""; \
	for grade in $(GRADES); do \
	    if $(MAKE) --no-print-directory GRADE=$$grade layout-finish; then ready="$$ready $$grade"; \
	    else echo "signoff: the $$grade layout failed"; status=1; fi; \
	done; \
	set -- $$ready; \
	if [ $$# -gt 1 ]; then threads="SIGNOFF_THREADS=$(SIDE_SIGNOFF_THREADS) OWN_THREADS=$(SIDE_OWN_THREADS)"; \
	else threads="SIGNOFF_THREADS=$(SIGNOFF_THREADS) OWN_THREADS=$(OWN_THREADS)"; fi; \
	if [ $$# -gt 0 ]; then jobs=$$(( $$# < $(SIDE_JOBS) ? $$# : $(SIDE_JOBS) )); \
	    $(MAKE) --no-print-directory -k -j $$jobs $$threads $$(printf 'signoff-grade-%s ' "$$@") || status=1; \
	fi; \
	for grade in $$ready; do \
	    $(MAKE) --no-print-directory GRADE=$$grade handoff-compare || status=1; done; \
	for pair in $(TOP_TRIAL_GRADES); do trial=$${pair%:*}; grade=$${pair#*:}; \
	    case " $$ready " in *" $$grade "*) \
	        $(MAKE) --no-print-directory -k TOP_TRIALS=$$trial top-trial top-trial-faults || status=1;; \
	    *) echo "signoff: no top-level trial $$trial without the $$grade layout"; status=1;; esac; \
	done; \
	for grade in $$ready; do $(MAKE) --no-print-directory GRADE=$$grade handoff-names || status=1; done; \
	case " $$ready " in *" 850mhz "*) case " $$ready " in *" se128 "*) \
	    $(MAKE) --no-print-directory handoff-lef-same || status=1;; \
	*) echo "signoff: no abstract comparison without the se128 layout"; status=1;; esac;; \
	*) echo "signoff: no abstract comparison without the 850mhz layout"; status=1;; esac; \
	missing=""; for grade in $(LIBRARY_GRADES); do case " $$ready " in *" $$grade "*) ;; *) missing="$$missing $$grade";; esac; done; \
	if [ -z "$$missing" ]; then $(MAKE) --no-print-directory gds-library || status=1; \
	else echo "signoff: no library check without the layouts of$$missing"; status=1; fi; \
	$(MAKE) --no-print-directory base-unchanged GRADES="$$ready" || status=1; \
	exit $$status

signoff-grade-%:
	mkdir -p $(GRADE_BUILD.$*)
	$(MAKE) --no-print-directory GRADE=$* signoff-grade > $(GRADE_BUILD.$*)/signoff.log 2>&1; status=$$?; \
	    grep -h "$(SIGNOFF_SUMMARY)" $(GRADE_BUILD.$*)/signoff.log; \
	    echo "signoff: grade $* ended with exit status $$status (log $(GRADE_BUILD.$*)/signoff.log)"; exit $$status

# One grade's part after its layout.
signoff-grade:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) -k -j $(OWN_THREADS) signoff-own || status=1; \
	    $(MAKE) -k -j $(OWN_THREADS) handoff || status=1; exit $$status

# HAND-OFF COMPARISON
# Each layout's timing models must equal, arc by arc, those of the release that last changed that layout
# (handoff-compare). They are kept compressed in tools/release_<release>/lib, since they carry the name of the
# tool that wrote them, and make release-models writes them from a finished hand-off. A release that changes a
# layout lists its models against the previous ones instead (handoff-changes): every arc that moved or changed
# its table, with no bound, and a failure only for a pin in one model alone or a changed cell name. Release 1.9
# changed every layout, and its make signoff listed the base layouts' models against release 1.8's (the 850 MHz
# grade's of release 1.3, the 1.0 GHz grade's of release 1.4 and the compact derivative's of release 1.5) and
# wrote the references below. Release 1.3 had one grade, so its library names carry no grade.
HANDOFF_RELEASE.850mhz = 1_9
HANDOFF_RELEASE.1ghz = 1_9
HANDOFF_RELEASE.compact = 1_9
HANDOFF_RELEASE.se128 = 1_9
HANDOFF_RELEASE = $(HANDOFF_RELEASE.$(GRADE))
HANDOFF_RELEASE_STEM = $(if $(filter 1_3,$(HANDOFF_RELEASE)),cabac_enc,$(HANDOFF_STEM))
HANDOFF_BASE_DIR = $(BUILD)/handoff_$(HANDOFF_RELEASE)/lib
HANDOFF_BASE_MODELS = $(foreach stem,$(HANDOFF_MODEL_STEMS),$(HANDOFF_BASE_DIR)/$(HANDOFF_RELEASE_STEM)_$(stem).lib)
HANDOFF_COMPARE_TABLE = $(HANDOFF_DIR)/compare_$(HANDOFF_RELEASE).txt

$(HANDOFF_BASE_DIR)/%.lib: tools/release_$(HANDOFF_RELEASE)/lib/%.lib.xz
	mkdir -p $(@D)
	xz -dc $< > $@

HANDOFF_CHANGE_TABLE = $(HANDOFF_DIR)/changes_$(HANDOFF_RELEASE).txt

.PHONY: handoff-compare handoff-changes release-models
handoff-compare: $(HANDOFF_BASE_MODELS)
	rm -f $(HANDOFF_COMPARE_TABLE)
	status=0; for stem in $(HANDOFF_MODEL_STEMS); do \
	    base=$(HANDOFF_BASE_DIR)/$(HANDOFF_RELEASE_STEM)_$$stem.lib; model=$(HANDOFF_DIR)/lib/$(HANDOFF_STEM)_$$stem.lib; \
	    echo "$(HANDOFF_STEM)_$$stem.lib against $$base" >> $(HANDOFF_COMPARE_TABLE); \
	    python3 scripts/liberty_diff.py $$base $$model >> $(HANDOFF_COMPARE_TABLE) 2>&1 || status=1; \
	done; grep -A8 "^cabac_enc" $(HANDOFF_COMPARE_TABLE); exit $$status

handoff-changes: $(HANDOFF_BASE_MODELS)
	rm -f $(HANDOFF_CHANGE_TABLE)
	status=0; for stem in $(HANDOFF_MODEL_STEMS); do \
	    base=$(HANDOFF_BASE_DIR)/$(HANDOFF_RELEASE_STEM)_$$stem.lib; model=$(HANDOFF_DIR)/lib/$(HANDOFF_STEM)_$$stem.lib; \
	    echo "$(HANDOFF_STEM)_$$stem.lib against $$base" >> $(HANDOFF_CHANGE_TABLE); \
	    python3 scripts/liberty_diff.py $$base $$model --unbounded >> $(HANDOFF_CHANGE_TABLE) 2>&1 || status=1; \
	done; grep -A8 "^cabac_enc" $(HANDOFF_CHANGE_TABLE); exit $$status

# A new reference for a layout that a release changes: make GRADE=... HANDOFF_RELEASE=1_6 release-models
release-models:
	mkdir -p tools/release_$(HANDOFF_RELEASE)/lib
	for stem in $(HANDOFF_MODEL_STEMS); do \
	    xz -9 -c $(HANDOFF_DIR)/lib/$(HANDOFF_STEM)_$$stem.lib > tools/release_$(HANDOFF_RELEASE)/lib/$(HANDOFF_STEM)_$$stem.lib.xz; \
	done

# LIBRARY OF THE BLOCKS
# The 850 MHz grade's, the compact derivative's and the 128-record derivative's views as one chip library:
# distinct top cells, LEF macros and Liberty names, and every GDS cell that two or more hold equal layer by
# layer. The SRAM macros are placed in every block but drawn in none, since the chip takes them from the memory
# library.
LIBRARY_GRADES ?= 850mhz compact se128
LIBRARY_EXTERNAL = $(SRAM_MACROS)
LIBRARY_DIR = $(GRADE_BUILD.850mhz)/library
LIBRARY_VIEWS.850mhz = $(GRADE_BUILD.850mhz)/handoff/cabac_enc
LIBRARY_VIEWS.compact = $(GRADE_BUILD.compact)/handoff/cabac_enc_compact
LIBRARY_VIEWS.se128 = $(GRADE_BUILD.se128)/handoff/cabac_enc_se128

.PHONY: gds-library
gds-library:
	mkdir -p $(LIBRARY_DIR)
	python3 scripts/gds_library.py --gds $(foreach grade,$(LIBRARY_GRADES),$(LIBRARY_VIEWS.$(grade)).gds) \
	    --lef $(foreach grade,$(LIBRARY_GRADES),$(LIBRARY_VIEWS.$(grade)).lef) \
	    $(foreach grade,$(LIBRARY_GRADES),--liberty $(GRADE_BUILD.$(grade))/handoff/lib/*.lib) \
	    --external $(LIBRARY_EXTERNAL) --out $(LIBRARY_DIR)/cabac_enc_library.gds
	python3 scripts/gds_dates.py fix $(LIBRARY_DIR)/cabac_enc_library.gds

# CELL NAMES AND THE 128-RECORD DERIVATIVE'S ABSTRACT
# Every view of a grade's hand-off folder names its cell HANDOFF_NAME, and a renamed one keeps no cabac_enc.
# The 128-record derivative keeps the 850 MHz grade's outline and pins, so its abstract must equal the 850 MHz
# grade's but for the obstructions over the taller FIFO macros.
HANDOFF_LEF_BASE = $(GRADE_BUILD.850mhz)/handoff/cabac_enc.lef

.PHONY: handoff-names handoff-lef-same
handoff-names:
	python3 scripts/handoff_name.py check $(HANDOFF_DIR) --name $(HANDOFF_NAME)

handoff-lef-same:
	python3 scripts/handoff_lef_same.py --base $(HANDOFF_LEF_BASE) \
	    --derived $(GRADE_BUILD.se128)/handoff/$(GRADE_CELL.se128).lef --name $(GRADE_CELL.se128)

# METAL REVISION 1
# Revision 1 binds its gates to net names of release 1.8's 850 MHz layout, which release 1.9 replaced, so these
# targets and eco.mk's revision 1 settings build it at commit a4db0ea and no longer run in make signoff.
# The 850 MHz grade's metal-only ECO (eco.mk) on its routed base database, the patched copy's synthesis and the
# revision's sign-off. Then every own check on the revision's database, the kept wiring of the changed nets, the
# spare cells by domain, the mask-change report against the base GDS, the unpatched bench on the revision's
# netlists, and the hand-off views in a folder of their own, each read back, with the LEF abstract held to the
# base's and the timing models compared arc by arc with release 1.6's 850 MHz models (release 1.3's, which no
# later release changed). Log in REV1_DIR.
REV1_DIR = $(GRADE_BUILD.850mhz)/rev1
REV1_OWN = OWN_NETLIST=$(ECO_SYNTH_DIR)/cabac_enc.v OWN_DESIGN=$(ECO_SRC)/design.json OWN_RESULTS=$(ECO_LAYOUT) \
    OWN_WORK=$(REV1_DIR)/verif OWN_LAYOUT_WORK=$(REV1_DIR)/layout_scripts ECO_TIMING_DB=$(ECO_LAYOUT)/6_final.def \
    ECO_TIMING_DIR=$(REV1_DIR)/eco_timing
REV1_HANDOFF_DIR = $(REV1_DIR)/handoff

.PHONY: signoff-rev1 signoff-rev1-run rev1-own rev1-handoff rev1-checks rev1-seen eco-wiring eco-spares rev1-lef rev1-models
signoff-rev1:
	mkdir -p $(REV1_DIR)
	$(MAKE) --no-print-directory GRADE=850mhz signoff-rev1-run > $(REV1_DIR)/signoff.log 2>&1; status=$$?; \
	    grep -h "$(SIGNOFF_SUMMARY)\|^REV1 " $(REV1_DIR)/signoff.log; \
	    echo "signoff: revision 1 ended with exit status $$status (log $(REV1_DIR)/signoff.log)"; exit $$status

signoff-rev1-run:
	$(MAKE) --no-print-directory eco-layout eco-synth
	signoff run signoff/cabac_enc_rev1.toml -j $(SIGNOFF_THREADS) --out $(REV1_DIR)/signoff $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) -k -j 4 --output-sync=target SIGNOFF_THREADS=4 OWN_THREADS=2 rev1-own rev1-checks rev1-seen \
	        rev1-handoff || status=1; \
	    $(MAKE) -k rev1-lef rev1-models || status=1; exit $$status

rev1-own:
	$(MAKE) -k -j $(OWN_THREADS) signoff-own $(REV1_OWN)

rev1-handoff:
	$(MAKE) -k -j 4 handoff HANDOFF_DB=$(ECO_LAYOUT) HANDOFF_DIR=$(REV1_HANDOFF_DIR)

rev1-checks: eco-wiring eco-spares mask-changes

# The changed nets keep every path of their start wiring but those that led only to a removed pin.
eco-wiring:
	python3 scripts/eco_wiring.py $(LAYOUT_RESULTS)/6_final.def $(ECO_LAYOUT)/6_final.def
	python3 scripts/eco_wiring.py $(LAYOUT_RESULTS)/6_final.def $(ECO_LAYOUT)/6_final.def --wiring $(ECO_LAYOUT)/wiring.txt \
	    && echo "REV1 WIRING PASS" || { echo "REV1 WIRING FAIL"; exit 1; }

eco-spares:
	python3 scripts/spare_report.py --base $(LAYOUT_RESULTS)/6_final.def --revised $(ECO_LAYOUT)/6_final.def \
	    --lef $(ECO_LEF) --domain VDD

# CHANGE SEEN BY THE BENCH
# The unpatched bench, in a copy with the RTL patch alone, must fail on the revision's netlists (the synthesized
# patched RTL and the routed ECO netlist) at its reads of ID, and nowhere else. Sign-off's gate simulation runs it.
REV1_UNPATCHED = $(REV1_DIR)/unpatched_bench

.PHONY: rev1-seen
rev1-seen:
	$(MAKE) --no-print-directory eco-sources ECO_SRC=$(REV1_UNPATCHED)/src ECO_PATCHES=eco/rev1_id_rtl.patch
	signoff run signoff/cabac_enc_rev1.toml --only gatesim -D source=$(REV1_UNPATCHED)/src \
	    --out $(REV1_UNPATCHED)/signoff -j $(SIGNOFF_THREADS) > $(REV1_UNPATCHED)/signoff.log 2>&1; \
	    grep -h "^[A-Z][A-Z]* *gatesim\|^SIGNOFF" $(REV1_UNPATCHED)/signoff.log | sed 's/^/unpatched bench: /'
	python3 scripts/bench_misses.py $(REV1_UNPATCHED)/signoff/gatesim/final --expect "read of ID" --min-logs 12
	python3 scripts/bench_misses.py $(REV1_UNPATCHED)/signoff/gatesim/synth --expect "read of ID" --min-logs 12
	@echo "REV1 SEEN PASS: the unpatched bench fails on both netlists at its ID reads alone"

# MASK CHANGES
# The revision's GDS against the base's, layer by layer by XOR, with the area added and removed on each layer and
# the masks that change. It fails on a change outside M1 to M4 and V1 to V3, the layers that sign-off's frozen
# check leaves free. 31/0 and 32/0 hold the DEF's placement blockages and fence region, which the kit's layer
# map does not list, so the GDS writer numbers them itself and they are named here.
MASK_BASE_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
MASK_REVISED_GDS ?= $(ECO_LAYOUT)/6_final.gds
MASK_REPORT ?= $(REV1_DIR)/mask_changes.txt
MASK_NAMED_LAYERS ?= 31/0=PLACEMENT_BLK 32/0=REGIONS

.PHONY: mask-changes
mask-changes:
	python3 scripts/gds_masks.py --base $(MASK_BASE_GDS) --revised $(MASK_REVISED_GDS) \
	    --name-layer $(MASK_NAMED_LAYERS) --out $(MASK_REPORT)

# The abstract must be the base's, so that the top-level trial stands for the revision too.
rev1-lef:
	cmp $(BUILD)/handoff/cabac_enc.lef $(REV1_HANDOFF_DIR)/cabac_enc.lef && echo "REV1 LEF PASS: equal to the base's" \
	    || { echo "REV1 LEF FAIL: differs from the base's"; exit 1; }

# Every arc within 0.5 ps of release 1.6's 850 MHz models but those of the pins in REV1_MOVED_PINS.
REV1_MOVED_PINS ?=
REV1_MODELS_TABLE = $(REV1_HANDOFF_DIR)/compare_1_6.txt

rev1-models: $(HANDOFF_BASE_MODELS)
	rm -f $(REV1_MODELS_TABLE)
	status=0; for stem in $(HANDOFF_MODEL_STEMS); do \
	    base=$(HANDOFF_BASE_DIR)/$(HANDOFF_RELEASE_STEM)_$$stem.lib; model=$(REV1_HANDOFF_DIR)/lib/$(HANDOFF_STEM)_$$stem.lib; \
	    echo "$(HANDOFF_STEM)_$$stem.lib against $$base" >> $(REV1_MODELS_TABLE); \
	    python3 scripts/liberty_diff.py $$base $$model --tolerance 0.5 $(if $(REV1_MOVED_PINS),--allow $(REV1_MOVED_PINS)) \
	        >> $(REV1_MODELS_TABLE) 2>&1 || status=1; \
	done; cat $(REV1_MODELS_TABLE); \
	[ $$status = 0 ] && echo "REV1 MODELS PASS" || echo "REV1 MODELS FAIL"; exit $$status

# PICTURES OF THE CHANGE
# The same window of the base layout and of revision 1, with the changed nets highlighted and the layers from V4
# up hidden, copied to doc/images.
ECO_IMAGE_NETS = eco_rev1_local_n4_new u_axi_regs._0297_ u_axi_regs._0480_ spare46_low

.PHONY: eco-pictures
eco-pictures: doc/images/cabac_enc_rev1_base.png doc/images/cabac_enc_rev1_eco.png

$(REV1_DIR)/%.png:
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(if $(filter %_base,$*),$(LAYOUT_RESULTS),$(ECO_LAYOUT))/6_final.def \
	    IMAGE_FILE=$(abspath $@) IMAGE_NETS="$(ECO_IMAGE_NETS)" $(LAYOUT_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	    OPENROAD_ARGS=-gui RUN_SCRIPT=$(abspath flow/eco_image.tcl) RUN_LOG_NAME_STEM=eco_image_$*

doc/images/cabac_enc_rev1_%.png: $(REV1_DIR)/cabac_enc_rev1_%.png flow/eco_image.tcl
	convert $< -resize 640x -colors 64 $@

# HELD FILES
# The routed netlist, DEF and GDS of every layout must equal those of the release that last changed it
# (HELD_RELEASE). A release that changes the layouts writes these files and the timing models from its make
# signoff (release-references), as release 1.9's did. Revision 1 is held to its release 1.7 build at the
# commit that builds it.
HELD_RELEASE = 1_9
RELEASE_GRADES = 850mhz 1ghz compact se128
HELD_SHA256 = runs/release_$(HELD_RELEASE).sha256

.PHONY: base-unchanged release-sha256 release-references rev1-sha256
base-unchanged:
	@test -f $(HELD_SHA256) || { echo "base-unchanged: $(HELD_SHA256) is missing"; exit 1; }
	grep -h $(foreach grade,$(GRADES),-e " $(GRADE_BUILD.$(grade))/layout/") $(HELD_SHA256) | sha256sum -c -

rev1-sha256:
	{ echo "# Generated by make rev1-sha256 from a build of revision 1 at commit 2683f77 (release 1.7's sources, with the"; \
	  echo "# GDS date records zeroed after the ECO's merge)"; \
	  sha256sum $(addprefix $(ECO_LAYOUT:$(abspath $(BUILD))/%=$(BUILD)/%)/6_final.,v def gds); } > runs/rev1_1_7.sha256

release-sha256:
	{ echo "# Generated by make release-sha256 from the release $(subst _,.,$(HELD_RELEASE)) build of each layout"; \
	  sha256sum $(foreach grade,$(RELEASE_GRADES),$(addprefix $(GRADE_BUILD.$(grade))/layout/results/asap7/cabac_enc/base/6_final.,v def gds)); \
	} > $(HELD_SHA256)

release-references: release-sha256
	for grade in $(RELEASE_GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade HANDOFF_RELEASE=$(HELD_RELEASE) release-models || exit 1; done

signoff-own: qp-latency layout-check-routed upf-layout-placed reset-xcheck power-off-sim power-off-sim-routed upf-read upf-layout scan-shift power-ratio \
    clock-report layout-eco-timing clock-pin-skew power-breakdown hold-kinds clock-tree-stats slvt-share

# CLOCK PIN SKEW
# The skew between the core_clk and ctl_clk pins that the paths between the clocks leave to the chip, from
# the ECO timing view, held to what release 1.1 gave integration (37.0 ps later, 17.5 ps earlier).
.PHONY: clock-pin-skew
clock-pin-skew: layout-eco-timing
	python3 scripts/clock_pin_skew.py --view $(ECO_TIMING_DIR) --min-later 37.0 --min-earlier 17.5

# SLVT SHARE
# The routed netlist's share of SLVT cells, held to the specification's 28%.
.PHONY: slvt-share
slvt-share:
	python3 scripts/cell_counts.py $(OWN_RESULTS)/6_final.v --max-slvt-pct 28
