# EQUIVALENCE
# The placed netlist, scan stitched, against the RTL.
.PHONY: equivalence

$(STAMPS)/equivalence.sum: $(RESULTS)/7_place.def $(RTL_FILES) tools/eqcheck.py
$(BUILD)/equivalence/report.json: $(STAMPS)/equivalence.sum
	$(EQUIVALENCE) --top $(TOP) --netlist $(RESULTS)/7_place.v --stages $(SYNTH)/stages \
	    --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --clock clk_core --clock clk_reg --work $(BUILD)/equivalence $(RTL_FILES)

equivalence: $(BUILD)/equivalence/report.json

# The metal revision's routed netlist against the patched RTL, with the 1.1 synthesis's stages as hints
# because the revision keeps that netlist's names
$(STAMPS)/equivalence_rev1.sum: $(REV1)/final/$(TOP).def $(REV1)/design.json tools/eqcheck.py
$(REV1)/equivalence/report.json: $(STAMPS)/equivalence_rev1.sum
	$(EQUIVALENCE) --top $(TOP) --netlist $(REV1)/final/$(TOP).v --stages $(SYNTH)/stages \
	    --lib $(KIT_ECO)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(SRAM_SLOW_LIB) --clock clk_core --clock clk_reg \
	    --work $(REV1)/equivalence $(REV1_RTL)

.PHONY: equivalence-rev1
equivalence-rev1: $(REV1)/equivalence/report.json
