# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL.
.PHONY: equivalence

$(STAMPS)/equivalence.sum: $(RESULTS)/7_place.def $(RTL_FILES) tools/eqcheck.py
$(BUILD)/equivalence/report.json: $(STAMPS)/equivalence.sum
	$(EQUIVALENCE) --top $(TOP) --netlist $(RESULTS)/7_place.v --stages $(SYNTH)/stages \
	    --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --clock clk_core --clock clk_reg --work $(BUILD)/equivalence $(RTL_FILES)

equivalence: $(BUILD)/equivalence/report.json

