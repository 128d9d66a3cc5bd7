# Memory test ECO

ECO_DIR ?= $(BUILD)/eco/mbist
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/mbist/rtl.patch eco/mbist/tb.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell cat eco/mbist/rtl_files.txt 2>/dev/null))

.PHONY: eco-src eco-synth

# Apply the patches to a copy of the 1.0 sources
# The copy is made again whenever the 1.0 sources or the patches change, so
# that the frozen files are never touched.
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) eco/mbist/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

# Synthesize the patched RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/rouen_che.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): SHELL := /bin/bash
$(ECO_NETLIST): .SHELLFLAGS := -o pipefail -c
$(ECO_NETLIST): $(ECO_SRC)/applied.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(ECO_SYNTH_DIR) $(LANES) $(THREADS) eco $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# Layout by ECO on the routed 1.0 database
# Each stage saves a database in a folder of its own. The final stage,
# extraction, streaming and fill use the 1.0 flow's scripts on the ECO's
# folder, so the ECO's views are made exactly as 1.0's are.
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAGES := import place hookup repair route
ECO_START := $(LAYOUT_DIR)/final/rouen_che.odb
ECO_EDITS := $(ECO_FLOW)/edits.tcl
eco_env = FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	ECO_START=$(abspath $(ECO_START)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	ECO_CHAINS=$(abspath $(LAYOUT_DIR)/chains/chains.txt)
eco_databases := $(foreach stage,$(ECO_STAGES),$(ECO_FLOW)/$(stage)/rouen_che.odb)
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(call sram_view,$(master),lef))
ECO_FRONT_GATES := 'u_reg_cdc.core_rdata[*]:D:or' 'u_regs.drx_request:D:andnot' 'u_engine_gate.u_cell:GATE:or'

$(eco_databases) $(ECO_EDITS): SHELL := /bin/bash
$(eco_databases) $(ECO_EDITS): .SHELLFLAGS := -o pipefail -c

# List the cones to copy
$(ECO_EDITS): $(ECO_NETLIST) $(SYNTH_NETLIST) eco/mbist/cones.py
	mkdir -p $(@D)
	python3 eco/mbist/cones.py --new $(ECO_NETLIST) --old $(SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
		$(addprefix --front ,$(ECO_FRONT_GATES)) --out $@ 2>&1 | tee $(@D)/cones.log

$(ECO_FLOW)/%/rouen_che.odb: eco/mbist/%.tcl eco/mbist/eco_common.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(eco_env) $(pnr_command) eco/mbist/$*.tcl 2>&1 | tee $(@D)/$*.log

$(ECO_FLOW)/import/rouen_che.odb: $(ECO_START) $(ECO_EDITS)
$(ECO_FLOW)/place/rouen_che.odb: $(ECO_FLOW)/import/rouen_che.odb
$(ECO_FLOW)/hookup/rouen_che.odb: $(ECO_FLOW)/place/rouen_che.odb $(LAYOUT_DIR)/chains/rouen_che.odb
$(ECO_FLOW)/repair/rouen_che.odb: $(ECO_FLOW)/hookup/rouen_che.odb flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)
$(ECO_FLOW)/route/rouen_che.odb: $(ECO_FLOW)/repair/rouen_che.odb flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)

# Check, extract and stream with the 1.0 flow's scripts
$(ECO_FLOW)/final/rouen_che.odb: SHELL := /bin/bash
$(ECO_FLOW)/final/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(ECO_FLOW)/final/rouen_che.odb: $(ECO_FLOW)/route/rouen_che.odb flow/final.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(eco_env) $(pnr_command) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(ECO_FLOW)/final/timing_summary.rpt: SHELL := /bin/bash
$(ECO_FLOW)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(ECO_FLOW)/final/timing_summary.rpt: $(ECO_FLOW)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(eco_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log

$(ECO_FLOW)/final/rouen_che_unfilled.gds: $(ECO_FLOW)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(ECO_FLOW)/final/rouen_che.gds: SHELL := /bin/bash
$(ECO_FLOW)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(ECO_FLOW)/final/rouen_che.gds: $(ECO_FLOW)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(ECO_FLOW)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(ECO_FLOW)/fill --out $@ 2>&1 | tee $(ECO_FLOW)/fill/fill.log

$(ECO_FLOW)/final/rouen_che.png: $(ECO_FLOW)/final/rouen_che.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=900 \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

.PHONY: eco-edits eco-layout eco-final $(addprefix eco-,$(ECO_STAGES))
eco-edits: $(ECO_EDITS)
$(addprefix eco-,$(ECO_STAGES)): eco-%: $(ECO_FLOW)/%/rouen_che.odb
eco-layout: $(ECO_FLOW)/route/rouen_che.odb
eco-final: $(ECO_FLOW)/final/timing_summary.rpt $(ECO_FLOW)/final/rouen_che.gds $(ECO_FLOW)/final/rouen_che.png

# Own checks on the ECO's layout
# The 1.0 checks run on the ECO's folder. Its databases are held old, so that
# the sub-make reads the ECO's files and never rebuilds them by the 1.0 stages.
ECO_CHECK_DIR := $(ECO_DIR)/checks
eco_hold_old := -o $(ECO_FLOW)/final/rouen_che.odb -o $(ECO_FLOW)/final/timing_summary.rpt \
	-o $(ECO_FLOW)/route/rouen_che.odb
eco_check = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_FLOW) CHECK_DIR=$(ECO_CHECK_DIR) $(eco_hold_old)

.PHONY: eco-own-checks eco-scan-check eco-reset-check eco-skew-check eco-stall-check eco-chip-layers-check
.PHONY: eco-floorplan-check bist-clock-check test-bist-clock-check

eco-scan-check: $(ECO_FLOW)/final/rouen_che.v
	$(eco_check) scan-check

eco-reset-check: $(ECO_SRC)/applied.txt $(ECO_FLOW)/final/rouen_che.v
	$(eco_check) reset-check RESET_RTL="$(ECO_RTL)"

eco-skew-check: $(ECO_FLOW)/final/timing_summary.rpt
	$(eco_check) skew-check

eco-stall-check: $(ECO_FLOW)/final/timing_summary.rpt
	$(eco_check) stall-check

eco-chip-layers-check: $(ECO_FLOW)/final/rouen_che.gds
	$(eco_check) chip-layers-check

# Hold the ECO's layout to the floorplan and scan targets
eco-floorplan-check: $(ECO_FLOW)/final/rouen_che.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan/rouen_che.def $<

# Show that each SRAM's test clock is on its A_CLK net
BIST_CLOCK_DEF ?= $(ECO_FLOW)/final/rouen_che.def

bist-clock-check: $(BIST_CLOCK_DEF) scripts/check_bist_clock.py
	python3 scripts/check_bist_clock.py $(BIST_CLOCK_DEF)

# Refuse the 1.0 layout, whose test clocks are tied off
test-bist-clock-check: $(LAYOUT_DIR)/final/rouen_che.def scripts/check_bist_clock.py
	@echo "test clock check on the 1.0 layout, which must fail"
	@mkdir -p $(ECO_DIR)
	@if python3 scripts/check_bist_clock.py $< > $(ECO_DIR)/bist_clock_bad.log 2>&1; then \
		echo "the check passed tied-off test clocks"; exit 1; fi
	@grep '^FAIL test clock' $(ECO_DIR)/bist_clock_bad.log | head -1
	@echo "the check refused the tied-off test clocks"

eco-own-checks: eco-scan-check eco-reset-check eco-skew-check eco-stall-check eco-chip-layers-check \
	eco-floorplan-check bist-clock-check

# Hand-off views of release 1.1
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
eco_handoff_models := $(addprefix $(ECO_HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
eco_handoff_env = $(eco_env) HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR))

$(eco_handoff_models): SHELL := /bin/bash
$(eco_handoff_models): .SHELLFLAGS := -o pipefail -c

$(ECO_HANDOFF_DIR)/rouen_che.lef $(ECO_HANDOFF_DIR)/rouen_che_func.sdc &: $(ECO_FLOW)/final/timing_summary.rpt \
		flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(ECO_HANDOFF_DIR)
	$(eco_handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | tee $(ECO_HANDOFF_DIR)/handoff_func.log

$(ECO_HANDOFF_DIR)/rouen_che_shift.sdc: $(ECO_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(eco_handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

$(ECO_HANDOFF_DIR)/rouen_che_%.lib: $(ECO_HANDOFF_DIR)/rouen_che_func.sdc $(ECO_FLOW)/final/timing_summary.rpt \
		flow/timing_model.tcl
	$(eco_handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

.PHONY: eco-handoff
eco-handoff: $(eco_handoff_models) $(ECO_FLOW)/final/rouen_che.gds
	cp $(ECO_FLOW)/final/rouen_che.gds $(ECO_FLOW)/final/rouen_che.v $(ECO_FLOW)/final/rouen_che_slow.spef \
		$(ECO_FLOW)/final/rouen_che_fast.spef $(ECO_HANDOFF_DIR)/

# Sign off the ECO's layout
signoff-mbist: $(ECO_FLOW)/final/rouen_che.gds $(ECO_FLOW)/final/timing_summary.rpt $(eco_handoff_models)
	status=0; \
	signoff run signoff/rouen_che_mbist.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

.PHONY: signoff-mbist

# Draw the ECO's new cells over the 1.0 cells
ECO_PICTURE_RUN ?= run 18
doc/images/rouen_che_mbist.png: $(ECO_FLOW)/final/rouen_che.def $(ECO_FLOW)/import/rouen_che.odb scripts/eco_picture.py \
		scripts/layout_cells.py
	$(PYTHON_EXE) scripts/eco_picture.py $< --start $(ECO_FLOW)/start_cells.txt \
		--title "Memory-test ECO on release 1.0, $(ECO_PICTURE_RUN)" --width 900 --out $@

.PHONY: eco-picture
eco-picture: doc/images/rouen_che_mbist.png

include tools/eco_equivalence.mk
