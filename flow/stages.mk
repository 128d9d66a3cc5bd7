# Layout stages

LAYOUT_DIR ?= $(BUILD)/flow
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc
LAYOUT_STAGES := floorplan macros pins grid scan global_place chains place cts global_route route final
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

# Stages after placement
$(LAYOUT_DIR)/cts/rouen_che.odb: $(LAYOUT_DIR)/place/rouen_che.odb flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)
$(LAYOUT_DIR)/global_route/rouen_che.odb: $(LAYOUT_DIR)/cts/rouen_che.odb flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)
$(LAYOUT_DIR)/route/rouen_che.odb: $(LAYOUT_DIR)/global_route/rouen_che.odb flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)
$(LAYOUT_DIR)/final/rouen_che.odb: $(LAYOUT_DIR)/route/rouen_che.odb
%/final/rouen_che.def %/final/rouen_che.v: %/final/rouen_che.odb ;

# Extract and time the routed layout
$(LAYOUT_DIR)/final/timing_summary.rpt: SHELL := /bin/bash
$(LAYOUT_DIR)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(LAYOUT_DIR)/final/timing_summary.rpt: $(LAYOUT_DIR)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(layout_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log
%/final/rouen_che_slow.spef %/final/rouen_che_fast.spef: %/final/timing_summary.rpt ;

# Keep every file that a stage writes
# Files that only a pattern rule names would count as intermediate, and make
# would delete them after a call that needed them, the fast SPEF among them.
.SECONDARY:

# Stream the layout with the cells' layouts
# Each SRAM's views are the flow platform's where it has them, else the
# kit's, as flow/settings.tcl picks its LEF.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
PYTHON_EXE ?= python3
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1).$(2)) $(KIT_LIBS)/sg13g2_sram/$(2)/$(1).$(2))
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(call sram_view,$(master),lef))
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(call sram_view,$(master),gds))

$(LAYOUT_DIR)/final/rouen_che_unfilled.gds: $(LAYOUT_DIR)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

# Fill the block's own layers
# The fill is floating and goes into the GDS alone. Extraction reads the
# database, so the parasitics leave it out.
$(LAYOUT_DIR)/final/rouen_che.gds: SHELL := /bin/bash
$(LAYOUT_DIR)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(LAYOUT_DIR)/final/rouen_che.gds: $(LAYOUT_DIR)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(LAYOUT_DIR)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(LAYOUT_DIR)/fill --out $@ 2>&1 | tee $(LAYOUT_DIR)/fill/fill.log

# Draw the routed layout
$(LAYOUT_DIR)/final/rouen_che.png: $(LAYOUT_DIR)/final/rouen_che.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=900 \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

final: $(LAYOUT_DIR)/final/timing_summary.rpt $(LAYOUT_DIR)/final/rouen_che.gds $(LAYOUT_DIR)/final/rouen_che.png

# Draw the pictures that doc/images keeps
doc-pictures: $(LAYOUT_DIR)/place/rouen_che.odb $(LAYOUT_DIR)/final/rouen_che.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/place/rouen_che.def LAYOUT_PNG=doc/images/rouen_che_placed.png \
		LAYOUT_WIDTH=600 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final/rouen_che.def LAYOUT_PNG=doc/images/rouen_che_routed.png \
		LAYOUT_WIDTH=600 $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

# Hand-off views
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
handoff_models := $(addprefix $(HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
handoff_views := $(handoff_models) $(addprefix $(HANDOFF_DIR)/rouen_che,.gds .v _slow.spef _fast.spef)
handoff_env = $(layout_env) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

$(handoff_models): SHELL := /bin/bash
$(handoff_models): .SHELLFLAGS := -o pipefail -c

# Write each mode's constraints in a session of its own
$(HANDOFF_DIR)/rouen_che.lef $(HANDOFF_DIR)/rouen_che_func.sdc &: $(LAYOUT_DIR)/final/rouen_che_slow.spef \
		flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_func.log

$(HANDOFF_DIR)/rouen_che_shift.sdc: $(LAYOUT_DIR)/final/rouen_che_slow.spef flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

# Write each corner's view in a session of its own
$(HANDOFF_DIR)/rouen_che_%.lib: $(HANDOFF_DIR)/rouen_che_func.sdc $(LAYOUT_DIR)/final/rouen_che_%.spef \
		flow/timing_model.tcl
	$(handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

$(HANDOFF_DIR)/rouen_che_%.spef: $(LAYOUT_DIR)/final/rouen_che_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rouen_che.gds $(HANDOFF_DIR)/rouen_che.v: $(HANDOFF_DIR)/%: $(LAYOUT_DIR)/final/%
	mkdir -p $(@D)
	cp $< $@

# Sign off the layout
# The configuration reads the netlist, DEF and GDS of the default build folder. The own checks run in a second make
# call, so that they pick the final layout, and run even when the sign-off fails.
signoff-base: $(LAYOUT_DIR)/final/rouen_che.gds $(LAYOUT_DIR)/final/timing_summary.rpt $(handoff_models)
	status=0; \
	signoff run signoff/rouen_che.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Sign off release 1.4
# The earlier releases' targets stay for the commit that the README names.
signoff: signoff-overdue

.PHONY: final handoff doc-pictures signoff-base
handoff: $(handoff_views)
