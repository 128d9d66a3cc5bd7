# Spare cells and revision register ECO

SPARES_DIR ?= $(BUILD)/eco/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_PATCHES := $(GATING_PATCHES) eco/spares/rtl.patch eco/spares/tb.patch
SPARES_RTL = $(addprefix $(SPARES_SRC)/,$(shell cat eco/spares/rtl_files.txt 2>/dev/null))

# Expected METAL field of REVISION, 0 in release 1.3
# A metal-only release sets it here, and the 1.3 bench patch reads it.
SPARES_METAL ?= 0

.PHONY: spares-src spares-synth

# Apply the 1.1, 1.2 and 1.3 patches to a copy of the 1.0 sources
spares-src: $(SPARES_SRC)/applied.txt

$(SPARES_SRC)/applied.txt: $(SPARES_PATCHES) eco/spares/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(SPARES_SRC)
	mkdir -p $(SPARES_SRC)
	cp -r rtl tb $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do \
		patch -d $(SPARES_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(SPARES_PATCHES) > $@

# Note the patched RTL's content
# The list is written again only when an RTL file changes, so that a change
# of the bench patch alone leaves synthesis and layout as they are.
$(SPARES_SRC)/rtl.txt: $(SPARES_SRC)/applied.txt eco/spares/rtl_files.txt
	sha256sum $(SPARES_RTL) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize the patched RTL, with the revision unit kept whole
SPARES_SYNTH_DIR := $(SPARES_DIR)/synth
SPARES_NETLIST := $(SPARES_SYNTH_DIR)/rouen_che.v

spares-synth: $(SPARES_NETLIST)

$(SPARES_NETLIST): SHELL := /bin/bash
$(SPARES_NETLIST): .SHELLFLAGS := -o pipefail -c
$(SPARES_NETLIST): $(SPARES_SRC)/rtl.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(SPARES_SYNTH_DIR) $(LANES) $(THREADS) spares $(SPARES_RTL) 2>&1 | tee $(SPARES_SYNTH_DIR)/synth.log

# Layout by ECO on the routed 1.2 database
# Each stage saves a database in a folder of its own. The final stage,
# extraction, streaming and fill use the 1.0 flow's scripts on the ECO's
# folder, so the views are made exactly as those of 1.0 to 1.2.
SPARES_FLOW := $(SPARES_DIR)/flow
SPARES_STAGES := revision spares repair wires
SPARES_START := $(GATING_FLOW)/final/rouen_che.odb
SPARES_EDITS := $(SPARES_FLOW)/edits.tcl
spares_env = FLOW_BUILD=$(abspath $(SPARES_FLOW)) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	ECO_START=$(abspath $(SPARES_START)) ECO_EDITS=$(abspath $(SPARES_EDITS))
spares_databases := $(foreach stage,$(SPARES_STAGES),$(SPARES_FLOW)/$(stage)/rouen_che.odb)

$(spares_databases) $(SPARES_EDITS): SHELL := /bin/bash
$(spares_databases) $(SPARES_EDITS): .SHELLFLAGS := -o pipefail -c

# List the revision unit's cells, its METAL pairs and the OR gates
$(SPARES_EDITS): $(SPARES_NETLIST) eco/spares/revision.py eco/mbist/cones.py
	mkdir -p $(@D)
	python3 eco/spares/revision.py --new $(SPARES_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) --out $@ 2>&1 \
		| tee $(@D)/revision.log

$(SPARES_FLOW)/%/rouen_che.odb: eco/spares/%.tcl eco/spares/spares_common.tcl eco/mbist/eco_common.tcl \
		flow/common.tcl flow/settings.tcl flow/corners.tcl
	mkdir -p $(@D)
	$(spares_env) $(pnr_command) eco/spares/$*.tcl 2>&1 | tee $(@D)/$*.log

$(SPARES_FLOW)/revision/rouen_che.odb: $(SPARES_START) $(SPARES_EDITS)
$(SPARES_FLOW)/spares/rouen_che.odb: $(SPARES_FLOW)/revision/rouen_che.odb
$(SPARES_FLOW)/repair/rouen_che.odb: $(SPARES_FLOW)/spares/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)
$(SPARES_FLOW)/wires/rouen_che.odb: $(SPARES_FLOW)/repair/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)
$(SPARES_FLOW)/wires/rouen_che.def: $(SPARES_FLOW)/wires/rouen_che.odb ;

# Fill the routed layout once before the final stages
# The repair against the fill extracts the routed layout with this fill in
# it. The extraction reads the metal fill alone, so Activ is left out here.
# The final GDS is filled again after the repair.
$(SPARES_FLOW)/wires/rouen_che_unfilled.gds: $(SPARES_FLOW)/wires/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(SPARES_FLOW)/wires/rouen_che.gds $(SPARES_FLOW)/wires/fill_rects.txt: SHELL := /bin/bash
$(SPARES_FLOW)/wires/rouen_che.gds $(SPARES_FLOW)/wires/fill_rects.txt: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/wires/rouen_che.gds: $(SPARES_FLOW)/wires/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(SPARES_FLOW)/wires/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 --no-activ \
		--work $(SPARES_FLOW)/wires/fill --out $@ 2>&1 | tee $(SPARES_FLOW)/wires/fill/fill.log

$(SPARES_FLOW)/wires/fill_rects.txt: $(SPARES_FLOW)/wires/rouen_che.gds scripts/fill_rects.py
	$(PYTHON_EXE) scripts/fill_rects.py --gds $< --top rouen_che --out $@ 2>&1 | tee $(@D)/fill_rects.log

# Repair the paths that the fill makes miss
$(SPARES_FLOW)/route/rouen_che.odb: SHELL := /bin/bash
$(SPARES_FLOW)/route/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/route/rouen_che.odb: $(SPARES_FLOW)/wires/rouen_che.odb $(SPARES_FLOW)/wires/fill_rects.txt \
		eco/spares/fill_repair.tcl eco/spares/spares_common.tcl eco/mbist/eco_common.tcl flow/common.tcl \
		flow/settings.tcl flow/corners.tcl $(FLOW_SDC) $(SDC_FILES)
	mkdir -p $(@D)
	$(spares_env) FILL_RECTS=$(abspath $(SPARES_FLOW)/wires/fill_rects.txt) $(pnr_command) eco/spares/fill_repair.tcl \
		2>&1 | tee $(@D)/fill_repair.log

# Check, extract and stream with the 1.0 flow's scripts
$(SPARES_FLOW)/final/rouen_che.odb: SHELL := /bin/bash
$(SPARES_FLOW)/final/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/final/rouen_che.odb: $(SPARES_FLOW)/route/rouen_che.odb flow/final.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(spares_env) $(pnr_command) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(SPARES_FLOW)/final/timing_summary.rpt: SHELL := /bin/bash
$(SPARES_FLOW)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/final/timing_summary.rpt: $(SPARES_FLOW)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(spares_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log

$(SPARES_FLOW)/final/rouen_che_unfilled.gds: $(SPARES_FLOW)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(SPARES_FLOW)/final/rouen_che.gds: SHELL := /bin/bash
$(SPARES_FLOW)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/final/rouen_che.gds: $(SPARES_FLOW)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(SPARES_FLOW)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(SPARES_FLOW)/fill --out $@ 2>&1 | tee $(SPARES_FLOW)/fill/fill.log

.PHONY: spares-edits spares-layout spares-final $(addprefix spares-,$(SPARES_STAGES) route)
spares-edits: $(SPARES_EDITS)
$(addprefix spares-,$(SPARES_STAGES) route): spares-%: $(SPARES_FLOW)/%/rouen_che.odb
spares-layout: $(SPARES_FLOW)/route/rouen_che.odb
spares-final: $(SPARES_FLOW)/final/timing_summary.rpt $(SPARES_FLOW)/final/rouen_che.gds

# Compare each memory-test unit's clock latency with 1.1, as for 1.2
$(SPARES_FLOW)/final/latency.tsv: SHELL := /bin/bash
$(SPARES_FLOW)/final/latency.tsv: .SHELLFLAGS := -o pipefail -c
$(SPARES_FLOW)/final/latency.tsv: $(SPARES_FLOW)/final/timing_summary.rpt eco/mbist_gating/latency.tcl \
		eco/mbist_gating/gating_common.tcl
	$(spares_env) LATENCY_DB=$(abspath $(SPARES_FLOW)/final/rouen_che.odb) \
		LATENCY_SPEF=$(abspath $(SPARES_FLOW)/final/rouen_che) LATENCY_OUT=$(abspath $@) \
		$(pnr_command) eco/mbist_gating/latency.tcl 2>&1 | tee $(@D)/latency.log

$(SPARES_FLOW)/final/latency.rpt: $(GATING_FLOW)/latency_start.tsv $(SPARES_FLOW)/final/latency.tsv \
		scripts/compare_latency.py
	python3 scripts/compare_latency.py --before $(GATING_FLOW)/latency_start.tsv \
		--after $(SPARES_FLOW)/final/latency.tsv --release 1.3 --out $@

.PHONY: spares-latency
spares-latency: $(SPARES_FLOW)/final/latency.rpt

# Own checks on the 1.3 layout
# The 1.0 checks run on the ECO's folder, with its databases held old as
# for 1.1 and 1.2.
SPARES_CHECK_DIR := $(SPARES_DIR)/checks
spares_hold_old := -o $(SPARES_FLOW)/final/rouen_che.odb -o $(SPARES_FLOW)/final/timing_summary.rpt \
	-o $(SPARES_FLOW)/route/rouen_che.odb
spares_check = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARES_FLOW) CHECK_DIR=$(SPARES_CHECK_DIR) $(spares_hold_old)

.PHONY: spares-own-checks spares-scan-check spares-reset-check spares-skew-check spares-stall-check
.PHONY: spares-chip-layers-check spares-floorplan-check spares-bist-clock-check

spares-scan-check: $(SPARES_FLOW)/final/rouen_che.v
	$(spares_check) scan-check

spares-reset-check: $(SPARES_SRC)/applied.txt $(SPARES_FLOW)/final/rouen_che.v
	$(spares_check) reset-check RESET_RTL="$(SPARES_RTL)"

spares-skew-check: $(SPARES_FLOW)/final/timing_summary.rpt
	$(spares_check) skew-check

spares-stall-check: $(SPARES_FLOW)/final/timing_summary.rpt
	$(spares_check) stall-check

spares-chip-layers-check: $(SPARES_FLOW)/final/rouen_che.gds
	$(spares_check) chip-layers-check

spares-floorplan-check: $(SPARES_FLOW)/final/rouen_che.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan/rouen_che.def $<

spares-bist-clock-check: $(SPARES_FLOW)/final/rouen_che.def scripts/check_bist_clock.py
	python3 scripts/check_bist_clock.py $<

spares-own-checks: spares-scan-check spares-reset-check spares-skew-check spares-stall-check \
	spares-chip-layers-check spares-floorplan-check spares-bist-clock-check spares-latency spares-check

# Hand-off views of release 1.3
SPARES_HANDOFF_DIR := $(SPARES_DIR)/handoff
spares_handoff_models := $(addprefix $(SPARES_HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
spares_handoff_env = $(spares_env) HANDOFF_DIR=$(abspath $(SPARES_HANDOFF_DIR))

$(spares_handoff_models): SHELL := /bin/bash
$(spares_handoff_models): .SHELLFLAGS := -o pipefail -c

$(SPARES_HANDOFF_DIR)/rouen_che.lef $(SPARES_HANDOFF_DIR)/rouen_che_func.sdc &: $(SPARES_FLOW)/final/timing_summary.rpt \
		flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(SPARES_HANDOFF_DIR)
	$(spares_handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | tee $(SPARES_HANDOFF_DIR)/handoff_func.log

$(SPARES_HANDOFF_DIR)/rouen_che_shift.sdc: $(SPARES_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(spares_handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

$(SPARES_HANDOFF_DIR)/rouen_che_%.lib: $(SPARES_HANDOFF_DIR)/rouen_che_func.sdc $(SPARES_FLOW)/final/timing_summary.rpt \
		flow/timing_model.tcl
	$(spares_handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

.PHONY: spares-handoff
spares-handoff: $(spares_handoff_models) $(SPARES_FLOW)/final/rouen_che.gds
	cp $(SPARES_FLOW)/final/rouen_che.gds $(SPARES_FLOW)/final/rouen_che.v $(SPARES_FLOW)/final/rouen_che_slow.spef \
		$(SPARES_FLOW)/final/rouen_che_fast.spef $(SPARES_HANDOFF_DIR)/

# Sign off the 1.3 layout
signoff-spares: $(SPARES_FLOW)/final/rouen_che.gds $(SPARES_FLOW)/final/timing_summary.rpt \
		$(spares_handoff_models)
	status=0; \
	signoff run signoff/rouen_che_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) spares-own-checks || status=1; \
	exit $$status

.PHONY: signoff-spares
include tools/spares_equivalence.mk

# Draw the spares and the revision unit over the 1.2 cells
SPARES_PICTURE_RUN ?= run 28
doc/images/rouen_che_spares.png: $(SPARES_FLOW)/final/rouen_che.def scripts/eco_picture.py scripts/layout_cells.py
	$(PYTHON_EXE) scripts/eco_picture.py $< --scheme spares --start $(SPARES_FLOW)/start_cells.txt \
		--title "Spare cells and REVISION on release 1.2, $(SPARES_PICTURE_RUN)" --width 900 --out $@

.PHONY: spares-picture
spares-picture: doc/images/rouen_che_spares.png
