# Equivalence of the TC_NEW ECO's netlist

# Prove the routed 1.3.1 netlist equal to the RTL with all four patches
# The 1.0 job serves unchanged, with the hints of the 1.3.1 synthesis run. The prover refuses links, so it runs in the
# build folder's real path with its inputs one folder below.
TC_NEW_EQUIV_DIR = $(realpath $(BUILD))/eco/tc_new/eqcheck

tc-new-equivalence: $(TC_NEW_FLOW)/final/rouen_che.v $(TC_NEW_NETLIST) $(TC_NEW_SRC)/applied.txt \
		tools/eqcheck/rouen_che.job tools/eqcheck/drop_outputs.tcl
	rm -rf $(TC_NEW_EQUIV_DIR)
	mkdir -p $(TC_NEW_EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(TC_NEW_EQUIV_DIR)/in/ref.findings -o $(TC_NEW_EQUIV_DIR)/in/ref.v $(TC_NEW_RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(TC_NEW_FLOW)/final/rouen_che.v $(TC_NEW_EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(TC_NEW_SYNTH_DIR)/stages $(TC_NEW_EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(TC_NEW_EQUIV_DIR)/job.yaml
	cd $(TC_NEW_EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: tc-new-equivalence
