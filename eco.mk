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
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl model tb tests flow constraints $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	for file in $(ECO_PATCHES); do patch -p1 -s -F0 -d $(ECO_SRC) < $$file || exit 1; done
	python3 $(ECO_SRC)/tests/cases/generate.py rc_rows > $(ECO_SRC)/tests/cases/rc_rows.txt
	cd $(ECO_SRC)/tests/cases && for file in rows_2160/*.hex; do \
	    [ $$file = rows_2160/meta.hex ] || cmp $$file rc_rows/$${file#*/} || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) --replace-run +test=rows_2160 +test=rc_rows \
	    > $(ECO_SRC)/design.json.tmp
	mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json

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
