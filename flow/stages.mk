# Layout stages

LAYOUT_DIR ?= $(BUILD)/flow
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc
LAYOUT_STAGES := floorplan macros pins grid scan global_place chains place
OPENROAD ?= openroad

# Run a stage's script on the database of the stage before it
layout_env = FLOW_BUILD=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC))
pnr_command = $(or $(PNR),$(error PNR, the place-and-route command, is not defined))
stage_databases := $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage)/rouen_che.odb)

$(stage_databases) $(LAYOUT_DIR)/place/timing_summary.rpt: SHELL := /bin/bash
$(stage_databases) $(LAYOUT_DIR)/place/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c

$(LAYOUT_DIR)/%/rouen_che.odb: flow/%.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(layout_env) $(pnr_command) flow/$*.tcl 2>&1 | tee $(@D)/$*.log

$(LAYOUT_DIR)/floorplan/rouen_che.odb: $(LAYOUT_NETLIST)
$(LAYOUT_DIR)/macros/rouen_che.odb: $(LAYOUT_DIR)/floorplan/rouen_che.odb
$(LAYOUT_DIR)/pins/rouen_che.odb: $(LAYOUT_DIR)/macros/rouen_che.odb
$(LAYOUT_DIR)/grid/rouen_che.odb: $(LAYOUT_DIR)/pins/rouen_che.odb
$(LAYOUT_DIR)/scan/rouen_che.odb: $(LAYOUT_DIR)/grid/rouen_che.odb
$(LAYOUT_DIR)/global_place/rouen_che.odb: $(LAYOUT_DIR)/scan/rouen_che.odb
$(LAYOUT_DIR)/chains/rouen_che.odb: $(LAYOUT_DIR)/global_place/rouen_che.odb
$(LAYOUT_DIR)/place/rouen_che.odb: $(LAYOUT_DIR)/chains/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)

# Time the placed layout in function mode
$(LAYOUT_DIR)/place/timing_summary.rpt: $(LAYOUT_DIR)/place/rouen_che.odb flow/timing.tcl $(FUNC_SDC) $(SDC_FILES)
	$(layout_env) $(pnr_command) flow/timing.tcl 2>&1 | tee $(@D)/timing.log

# Draw the placed layout
$(LAYOUT_DIR)/place/rouen_che.png: $(LAYOUT_DIR)/place/rouen_che.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/place/rouen_che.def LAYOUT_PNG=$@ LAYOUT_WIDTH=900 \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

.PHONY: $(LAYOUT_STAGES) layout-picture check-floorplan test-floorplan-check
$(LAYOUT_STAGES): %: $(LAYOUT_DIR)/%/rouen_che.odb
place: $(LAYOUT_DIR)/place/timing_summary.rpt
layout-picture: $(LAYOUT_DIR)/place/rouen_che.png

# Hold the layout to the floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/place/rouen_che.odb
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan/rouen_che.def \
		$(LAYOUT_DIR)/place/rouen_che.def

# Make sure the check refuses a macro that is mirrored the wrong way
test-floorplan-check:
	mkdir -p $(LAYOUT_DIR)
	@echo "floorplan check on tests/cases/macro_flipped.def, which must fail"
	@if python3 scripts/check_floorplan.py --only macros tests/cases/macro_flipped.def \
			> $(LAYOUT_DIR)/macro_flipped.log 2>&1; then \
		echo "the check passed a flipped macro"; exit 1; fi
	@grep '^FAIL' $(LAYOUT_DIR)/macro_flipped.log
	@grep -q '^FAIL macros: u_jd_port.u_corr_mem.u_macro orientation: FN' $(LAYOUT_DIR)/macro_flipped.log
	@echo "the check refused the flipped macro"
