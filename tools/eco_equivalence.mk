# Equivalence of the memory-test ECO's netlist

# Prove the routed 1.1 netlist equal to the patched RTL
# The 1.0 job serves unchanged. The hints come from the ECO's synthesis run, whose registers the copied cones keep.
# The prover refuses links, so it runs in the build folder's real path with its inputs one folder below.
ECO_EQUIV_DIR = $(realpath $(BUILD))/eco/mbist/eqcheck

eco-equivalence: $(ECO_FLOW)/final/rouen_che.v $(ECO_NETLIST) $(ECO_SRC)/applied.txt tools/eqcheck/rouen_che.job \
		tools/eqcheck/drop_outputs.tcl
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/ref.findings -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(ECO_FLOW)/final/rouen_che.v $(ECO_EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: eco-equivalence
