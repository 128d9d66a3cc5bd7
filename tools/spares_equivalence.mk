# Equivalence of the spare cells and revision ECO's netlist

# Prove the routed 1.3 netlist equal to the RTL with all three patches
# The 1.0 job serves unchanged, with the hints of the 1.3 synthesis run. The prover refuses links, so it runs in the
# build folder's real path with its inputs one folder below.
SPARES_EQUIV_DIR = $(realpath $(BUILD))/eco/spares/eqcheck

spares-equivalence: $(SPARES_FLOW)/final/rouen_che.v $(SPARES_NETLIST) $(SPARES_SRC)/applied.txt tools/eqcheck/rouen_che.job \
		tools/eqcheck/drop_outputs.tcl
	rm -rf $(SPARES_EQUIV_DIR)
	mkdir -p $(SPARES_EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(SPARES_EQUIV_DIR)/in/ref.findings -o $(SPARES_EQUIV_DIR)/in/ref.v $(SPARES_RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(SPARES_FLOW)/final/rouen_che.v $(SPARES_EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(SPARES_SYNTH_DIR)/stages $(SPARES_EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(SPARES_EQUIV_DIR)/job.yaml
	cd $(SPARES_EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: spares-equivalence
