# Equivalence of the clock gating ECO's netlist

# Prove the routed 1.2 netlist equal to the RTL with both patches
# The 1.0 job serves unchanged. The hints come from the 1.2 synthesis run, whose registers the 1.1 and 1.2 cones keep.
# The prover refuses links, so it runs in the build folder's real path with its inputs one folder below.
GATING_EQUIV_DIR = $(realpath $(BUILD))/eco/mbist_gating/eqcheck

gating-equivalence: $(GATING_FLOW)/final/rouen_che.v $(GATING_NETLIST) $(GATING_SRC)/applied.txt tools/eqcheck/rouen_che.job \
		tools/eqcheck/drop_outputs.tcl
	rm -rf $(GATING_EQUIV_DIR)
	mkdir -p $(GATING_EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(GATING_EQUIV_DIR)/in/ref.findings -o $(GATING_EQUIV_DIR)/in/ref.v $(GATING_RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(GATING_FLOW)/final/rouen_che.v $(GATING_EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(GATING_SYNTH_DIR)/stages $(GATING_EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(GATING_EQUIV_DIR)/job.yaml
	cd $(GATING_EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: gating-equivalence
