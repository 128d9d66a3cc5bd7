# Team tools

SYNTH := gatesyn
PNR := laypnr -no_init -exit
SIM := poppy sim
EQUIV := eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM64_SLOW := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM32_SLOW := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SDC_FILES := constraints/rouen_che.sdc constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

# Synthesis
SYNTH_DIR ?= $(BUILD)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rouen_che.v

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt

# Rerun when LANES changes
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'LANES=$(LANES)' | cmp -s - $@ || echo 'LANES=$(LANES)' > $@

SYNTH_INPUTS := tools/synth.tcl design.json $(RTL) $(SDC_FILES) $(SYNTH_DIR)/settings.txt

$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt: SHELL := /bin/bash
$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt: .SHELLFLAGS := -o pipefail -c

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) flat $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.rpt: $(SYNTH_INPUTS)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) units $(RTL) 2>&1 | tee $(SYNTH_DIR)/units.log

# Equivalence
# The prover refuses paths through links, so it runs in the build folder's real path, with its inputs one folder
# below. It proves the placed netlist once the layout stages exist, else the synthesized one. The layout folder is
# known only once the layout stages are read, hence the second expansion.
EQUIV_NETLIST ?= $(if $(wildcard flow/place.tcl),$(LAYOUT_DIR)/place/rouen_che.v,$(SYNTH_NETLIST))
EQUIV_DIR = $(realpath $(BUILD))/flow/eqcheck

%/place/rouen_che.v: %/place/rouen_che.odb ;

.SECONDEXPANSION:
equivalence: $$(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/rouen_che.job tools/eqcheck/drop_outputs.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top rouen_che --lib $(STDCELL_SLOW) --lib $(SRAM64_SLOW) --lib $(SRAM32_SLOW) -G LANES=$(LANES) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL)
	tclsh tools/eqcheck/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v rouen_che scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|' -e 's|@SRAM64@|$(SRAM64_SLOW)|' -e 's|@SRAM32@|$(SRAM32_SLOW)|' \
	    tools/eqcheck/rouen_che.job > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# Check benches
# The kit's cell and SRAM models serve the RTL and the netlists alike. Their specify blocks are turned off, since
# every delay and limit in them is zero.
SIM_MODELS := $(addprefix $(KIT_LIBS)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v)
sim_bench = $(SIM) -nospecify --timescale 1ns/1ps --threads $(THREADS) --top $(1) $(addprefix -v ,$(SIM_MODELS)) $(2)

.PHONY: synth equivalence FORCE
