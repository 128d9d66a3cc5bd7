# Equivalence of the overdue set ECO's netlist

# Prove the routed 1.4 netlist equal to the RTL with all five patches
# The 1.0 job serves unchanged, with the hints of the 1.4 synthesis run. The prover refuses links, so it runs in the
# build folder's real path with its inputs one folder below.
OVERDUE_EQUIV_DIR = $(realpath $(BUILD))/eco/overdue_set/eqcheck

overdue-equivalence: $(OVERDUE_FLOW)/final/rouen_che.v $(OVERDUE_NETLIST) $(OVERDUE_SRC)/applied.txt \
		tools/eqcheck/rouen_che.job tools/eqcheck/drop_outputs.tcl
	rm -rf $(OVERDUE_EQUIV_DIR)
	mkdir -p $(OVERDUE_EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(OVERDUE_EQUIV_DIR)/in/ref.findings -o $(OVERDUE_EQUIV_DIR)/in/ref.v $(OVERDUE_RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(OVERDUE_FLOW)/final/rouen_che.v $(OVERDUE_EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(OVERDUE_SYNTH_DIR)/stages $(OVERDUE_EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(OVERDUE_EQUIV_DIR)/job.yaml
	cd $(OVERDUE_EQUIV_DIR) && $(EQUIV) --config job.yaml

.PHONY: overdue-equivalence
