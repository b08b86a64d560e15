# EQUIVALENCE OF THE PLACED NETLIST
# The placed database is written as Verilog and proved equal to the RTL with the scan enable held at 0.
# The stitched chains drive scan_out, which the RTL ties low, so both sides drop that output.
PLACED_EQ_DIR = $(realpath $(BUILD))/placed_eqcheck

.PHONY: layout-equiv
layout-equiv: layout-place tools/synth_eqcheck.yaml
	rm -rf $(PLACED_EQ_DIR)
	mkdir -p $(PLACED_EQ_DIR)/in
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(PLACED_EQ_DIR)/in/net.v \
	    /usr/local/bin/laypnr -exit -no_init tools/write_netlist.tcl > $(PLACED_EQ_DIR)/write.log 2>&1 || { tail -20 $(PLACED_EQ_DIR)/write.log; exit 1; }
	python3 scripts/drop_output_port.py $(PLACED_EQ_DIR)/in/net.v scan_out -o $(PLACED_EQ_DIR)/in/net.v
	gatesyn ref --top cabac_enc $(addprefix --lib ,$(SYNTH_LIBS)) -o $(PLACED_EQ_DIR)/in/ref.v --remove-port scan_out \
	    --findings $(PLACED_EQ_DIR)/findings.txt $(SYNTH_RTL) > $(PLACED_EQ_DIR)/ref.log 2>&1 || { tail -20 $(PLACED_EQ_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(PLACED_EQ_DIR)/in/hints
	sed "s|LIBERTY_FILES|$(subst $(eval) ,$(comma),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" tools/synth_eqcheck.yaml > $(PLACED_EQ_DIR)/job.yaml
	cd $(PLACED_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -8 eqcheck.log; exit 1; }
	grep -h "Verdict" $(PLACED_EQ_DIR)/eqcheck.log
