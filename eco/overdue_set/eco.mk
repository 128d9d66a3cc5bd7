# Overdue set and shift-mode crossing ECO, release 1.4

OVERDUE_DIR ?= $(BUILD)/eco/overdue_set
OVERDUE_SRC := $(OVERDUE_DIR)/src
OVERDUE_PATCHES := $(TC_NEW_PATCHES) eco/overdue_set/rtl.patch $(wildcard eco/overdue_set/tb.patch)
OVERDUE_RTL = $(addprefix $(OVERDUE_SRC)/,$(shell cat eco/overdue_set/rtl_files.txt 2>/dev/null))

# METAL field of REVISION in release 1.4
OVERDUE_METAL := 0

.PHONY: overdue-src overdue-synth

# Apply the 1.1 to 1.4 patches to a copy of the 1.0 sources
overdue-src: $(OVERDUE_SRC)/applied.txt

$(OVERDUE_SRC)/applied.txt: $(OVERDUE_PATCHES) eco/overdue_set/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(OVERDUE_SRC)
	mkdir -p $(OVERDUE_SRC)
	cp -r rtl tb $(OVERDUE_SRC)/
	for patch in $(OVERDUE_PATCHES); do \
		patch -d $(OVERDUE_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(OVERDUE_PATCHES) > $@

# Note the patched RTL's content, written again only when an RTL file changes
$(OVERDUE_SRC)/rtl.txt: $(OVERDUE_SRC)/applied.txt eco/overdue_set/rtl_files.txt
	sha256sum $(OVERDUE_RTL) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize the patched RTL as for 1.3
# The netlist is the reference of the sign-off's equivalence item. The
# layout is not made from it: the ECO adds the same logic to the 1.3.1
# database.
OVERDUE_SYNTH_DIR := $(OVERDUE_DIR)/synth
OVERDUE_NETLIST := $(OVERDUE_SYNTH_DIR)/rouen_che.v

overdue-synth: $(OVERDUE_NETLIST)

$(OVERDUE_NETLIST): SHELL := /bin/bash
$(OVERDUE_NETLIST): .SHELLFLAGS := -o pipefail -c
$(OVERDUE_NETLIST): $(OVERDUE_SRC)/rtl.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(OVERDUE_SYNTH_DIR) $(LANES) $(THREADS) spares $(OVERDUE_RTL) 2>&1 | tee $(OVERDUE_SYNTH_DIR)/synth.log

# Layout by ECO on the routed 1.3.1 database
# Each stage saves a database in a folder of its own: the edits, the repair
# of the new paths, detailed routing with repair in function, then hold in
# shift mode. The 1.0 flow's final stages then check, extract and stream the
# result as for 1.3.1.
OVERDUE_FLOW := $(OVERDUE_DIR)/flow
OVERDUE_STAGES := edits repair wires route
OVERDUE_START := $(TC_NEW_FLOW)/final/rouen_che.odb
SHIFT_SDC ?= constraints/shift.sdc

# Delay cells at the root of the register clock's tree, from the port in
OVERDUE_CLOCK_DELAY := sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,sg13g2_buf_8

# Sinks on a clock leaf, at most, by the library's fanout limit
OVERDUE_LEAF_FANOUT := 8

overdue_env = FLOW_BUILD=$(abspath $(OVERDUE_FLOW)) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	SHIFT_SDC=$(abspath $(SHIFT_SDC)) ECO_START=$(abspath $(OVERDUE_START)) CLOCK_DELAY_CELLS=$(OVERDUE_CLOCK_DELAY) \
	CHAIN_SPREAD=$(TC_NEW_SCAN_SPREAD) CLOCK_LEAF_FANOUT=$(OVERDUE_LEAF_FANOUT)
overdue_databases := $(foreach stage,$(OVERDUE_STAGES),$(OVERDUE_FLOW)/$(stage)/rouen_che.odb)

$(overdue_databases): SHELL := /bin/bash
$(overdue_databases): .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/%/rouen_che.odb: eco/overdue_set/%.tcl eco/spares/spares_common.tcl eco/mbist/eco_common.tcl \
		flow/common.tcl flow/settings.tcl flow/corners.tcl
	mkdir -p $(@D)
	$(overdue_env) $(pnr_command) eco/overdue_set/$*.tcl 2>&1 | tee $(@D)/$*.log

$(OVERDUE_FLOW)/edits/rouen_che.odb: $(OVERDUE_START) eco/overdue_set/eco.mk
$(OVERDUE_FLOW)/repair/rouen_che.odb: $(OVERDUE_FLOW)/edits/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)
$(OVERDUE_FLOW)/wires/rouen_che.odb: $(OVERDUE_FLOW)/repair/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)
$(OVERDUE_FLOW)/route/rouen_che.odb: $(OVERDUE_FLOW)/wires/rouen_che.odb $(SHIFT_SDC) $(SDC_FILES)

# Check, extract and stream with the 1.0 flow's scripts
$(OVERDUE_FLOW)/final/rouen_che.odb: SHELL := /bin/bash
$(OVERDUE_FLOW)/final/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/final/rouen_che.odb: $(OVERDUE_FLOW)/route/rouen_che.odb flow/final.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(overdue_env) $(pnr_command) flow/final.tcl 2>&1 | tee $(@D)/final.log
$(OVERDUE_FLOW)/final/rouen_che.def $(OVERDUE_FLOW)/final/rouen_che.v: $(OVERDUE_FLOW)/final/rouen_che.odb ;

$(OVERDUE_FLOW)/final/timing_summary.rpt: SHELL := /bin/bash
$(OVERDUE_FLOW)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/final/timing_summary.rpt: $(OVERDUE_FLOW)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(overdue_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log

# Time the routed layout in shift mode on the final extraction
$(OVERDUE_FLOW)/final/shift_timing.rpt: SHELL := /bin/bash
$(OVERDUE_FLOW)/final/shift_timing.rpt: .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/final/shift_timing.rpt: $(OVERDUE_FLOW)/final/timing_summary.rpt eco/overdue_set/shift_timing.tcl \
		$(SHIFT_SDC) $(SDC_FILES)
	$(overdue_env) $(pnr_command) eco/overdue_set/shift_timing.tcl 2>&1 | tee $(@D)/shift_timing.log

$(OVERDUE_FLOW)/final/rouen_che_unfilled.gds: $(OVERDUE_FLOW)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(OVERDUE_FLOW)/final/rouen_che.gds: SHELL := /bin/bash
$(OVERDUE_FLOW)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/final/rouen_che.gds: $(OVERDUE_FLOW)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(OVERDUE_FLOW)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(OVERDUE_FLOW)/fill --out $@ 2>&1 | tee $(OVERDUE_FLOW)/fill/fill.log

.PHONY: overdue-layout overdue-final overdue-shift-rpt $(addprefix overdue-,$(OVERDUE_STAGES))
$(addprefix overdue-,$(OVERDUE_STAGES)): overdue-%: $(OVERDUE_FLOW)/%/rouen_che.odb
overdue-layout: $(OVERDUE_FLOW)/final/rouen_che.def
overdue-shift-rpt: $(OVERDUE_FLOW)/final/shift_timing.rpt
overdue-final: $(OVERDUE_FLOW)/final/timing_summary.rpt $(OVERDUE_FLOW)/final/shift_timing.rpt \
	$(OVERDUE_FLOW)/final/rouen_che.gds

# Hand-off views of release 1.4
OVERDUE_HANDOFF_DIR := $(OVERDUE_DIR)/handoff
overdue_handoff_models := $(addprefix $(OVERDUE_HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
overdue_handoff_env = $(overdue_env) HANDOFF_DIR=$(abspath $(OVERDUE_HANDOFF_DIR))

$(overdue_handoff_models): SHELL := /bin/bash
$(overdue_handoff_models): .SHELLFLAGS := -o pipefail -c

$(OVERDUE_HANDOFF_DIR)/rouen_che.lef $(OVERDUE_HANDOFF_DIR)/rouen_che_func.sdc &: \
		$(OVERDUE_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(OVERDUE_HANDOFF_DIR)
	$(overdue_handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | \
		tee $(OVERDUE_HANDOFF_DIR)/handoff_func.log

$(OVERDUE_HANDOFF_DIR)/rouen_che_shift.sdc: $(OVERDUE_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(overdue_handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

# Write each corner's view in a session of its own
$(OVERDUE_HANDOFF_DIR)/rouen_che_%.lib: $(OVERDUE_HANDOFF_DIR)/rouen_che_func.sdc \
		$(OVERDUE_FLOW)/final/timing_summary.rpt flow/timing_model.tcl
	$(overdue_handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

.PHONY: overdue-handoff
overdue-handoff: $(overdue_handoff_models) $(OVERDUE_FLOW)/final/rouen_che.gds
	cp $(OVERDUE_FLOW)/final/rouen_che.gds $(OVERDUE_FLOW)/final/rouen_che.v $(OVERDUE_FLOW)/final/rouen_che_slow.spef \
		$(OVERDUE_FLOW)/final/rouen_che_fast.spef $(OVERDUE_HANDOFF_DIR)/

# Own checks on the 1.4 layout
# The 1.3.1 checks run on the 1.4 files, with the table of the spares that
# release 1.3.1 used, which 1.4 keeps. The checks that read the layout have
# no layout prerequisite, so that none remakes a stage over a file that a
# bad input has changed; a missing file fails the check that reads it.
OVERDUE_CHECK_DIR := $(OVERDUE_DIR)/checks
overdue_hold_old := -o $(OVERDUE_FLOW)/final/rouen_che.odb -o $(OVERDUE_FLOW)/final/timing_summary.rpt \
	-o $(OVERDUE_FLOW)/route/rouen_che.odb
overdue_check = $(MAKE) --no-print-directory LAYOUT_DIR=$(OVERDUE_FLOW) CHECK_DIR=$(OVERDUE_CHECK_DIR) $(overdue_hold_old)
overdue_table_check = $(MAKE) --no-print-directory TC_NEW_CHECK_DEF=$(OVERDUE_FLOW)/final/rouen_che.def \
	TC_NEW_CHECK_NETLIST=$(OVERDUE_FLOW)/final/rouen_che.v TC_NEW_CHECK_DIR=$(OVERDUE_CHECK_DIR) \
	TC_NEW_SCAN_DIR=$(OVERDUE_CHECK_DIR)/scan TC_NEW_METAL=$(OVERDUE_METAL)

.PHONY: overdue-own-checks overdue-reset-check overdue-skew-check overdue-stall-check overdue-chip-layers-check
.PHONY: overdue-bist-clock-check overdue-scan-check overdue-floorplan-check overdue-spares-check
.PHONY: overdue-fill-timing overdue-power-phases overdue-latency

overdue-reset-check: $(OVERDUE_SRC)/applied.txt $(OVERDUE_FLOW)/final/rouen_che.v
	$(overdue_check) reset-check RESET_RTL="$(OVERDUE_RTL)"

overdue-skew-check: $(OVERDUE_FLOW)/final/timing_summary.rpt
	$(overdue_check) skew-check

overdue-stall-check: $(OVERDUE_FLOW)/final/timing_summary.rpt
	$(overdue_check) stall-check

overdue-chip-layers-check: $(OVERDUE_FLOW)/final/rouen_che.gds
	$(overdue_check) chip-layers-check

overdue-bist-clock-check: scripts/check_bist_clock.py
	python3 scripts/check_bist_clock.py $(OVERDUE_FLOW)/final/rouen_che.def

overdue-scan-check:
	$(overdue_table_check) tc-new-scan-check

overdue-floorplan-check:
	$(overdue_table_check) tc-new-floorplan-check

overdue-spares-check:
	$(overdue_table_check) tc-new-spares-check

# Compare each memory-test unit's clock latency with 1.1, as for 1.2 to 1.3.1
$(OVERDUE_FLOW)/final/latency.tsv: SHELL := /bin/bash
$(OVERDUE_FLOW)/final/latency.tsv: .SHELLFLAGS := -o pipefail -c
$(OVERDUE_FLOW)/final/latency.tsv: $(OVERDUE_FLOW)/final/timing_summary.rpt eco/mbist_gating/latency.tcl \
		eco/mbist_gating/gating_common.tcl
	$(overdue_env) LATENCY_DB=$(abspath $(OVERDUE_FLOW)/final/rouen_che.odb) \
		LATENCY_SPEF=$(abspath $(OVERDUE_FLOW)/final/rouen_che) LATENCY_OUT=$(abspath $@) \
		$(pnr_command) eco/mbist_gating/latency.tcl 2>&1 | tee $(@D)/latency.log

$(OVERDUE_FLOW)/final/latency.rpt: $(GATING_FLOW)/latency_start.tsv $(OVERDUE_FLOW)/final/latency.tsv \
		scripts/compare_latency.py
	python3 scripts/compare_latency.py --before $(GATING_FLOW)/latency_start.tsv \
		--after $(OVERDUE_FLOW)/final/latency.tsv --release 1.4 --out $@

overdue-latency: $(OVERDUE_FLOW)/final/latency.rpt

# Timing with the metal fill and power by phase, by the 1.3 rules on the 1.4 layout
OVERDUE_FILL_TIMING_DIR := $(OVERDUE_DIR)/fill_timing
OVERDUE_POWER_DIR := $(OVERDUE_DIR)/power

overdue-fill-timing: $(OVERDUE_FLOW)/final/timing_summary.rpt $(OVERDUE_FLOW)/final/rouen_che.gds
	$(MAKE) --no-print-directory SPARES_FILL_LAYOUT=$(OVERDUE_FLOW) SPARES_FILL_TIMING_DIR=$(OVERDUE_FILL_TIMING_DIR) \
		spares-fill-timing

overdue_power_runs := $(addprefix $(OVERDUE_POWER_DIR)/,activity/index.tsv toggles.rpt activity/toggles.rpt)

.PHONY: overdue-power-activity
overdue-power-activity: $(OVERDUE_SRC)/applied.txt $(OVERDUE_FLOW)/final/timing_summary.rpt
	$(MAKE) --no-print-directory GATING_SRC=$(OVERDUE_SRC) GATING_POWER_DIR=$(OVERDUE_POWER_DIR) \
		GATING_POWER_FINAL=$(OVERDUE_FLOW)/final $(overdue_power_runs)

overdue-power-phases: overdue-power-activity
	$(MAKE) --no-print-directory SPARES_POWER_DIR=$(OVERDUE_POWER_DIR) SPARES_POWER_FINAL=$(OVERDUE_FLOW)/final \
		$(addprefix -o ,$(overdue_power_runs)) $(OVERDUE_POWER_DIR)/budget.rpt
	@echo "1.4 power by phase on $(OVERDUE_FLOW)/final: $(OVERDUE_POWER_DIR)/budget.rpt"

overdue-own-checks: overdue-scan-check overdue-reset-check overdue-skew-check overdue-stall-check \
	overdue-chip-layers-check overdue-floorplan-check overdue-bist-clock-check overdue-latency overdue-spares-check \
	overdue-fill-timing overdue-power-phases

# Sign off the 1.4 layout
signoff-overdue: $(OVERDUE_FLOW)/final/rouen_che.gds $(OVERDUE_FLOW)/final/timing_summary.rpt \
		$(OVERDUE_FLOW)/final/shift_timing.rpt $(overdue_handoff_models) $(OVERDUE_NETLIST) $(OVERDUE_SRC)/applied.txt
	status=0; \
	signoff run signoff/rouen_che_overdue_set.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) overdue-own-checks || status=1; \
	exit $$status

.PHONY: signoff-overdue
include tools/overdue_equivalence.mk

# Draw the ECO's new cells over the 1.3.1 cells
OVERDUE_PICTURE_RUN ?= run 33
doc/images/rouen_che_overdue_set.png: $(OVERDUE_FLOW)/final/rouen_che.def scripts/eco_picture.py scripts/layout_cells.py
	$(PYTHON_EXE) scripts/eco_picture.py $< --scheme overdue --start $(OVERDUE_FLOW)/start_cells.txt \
		--title "Release 1.4, $(OVERDUE_PICTURE_RUN)" --width 900 --out $@

.PHONY: overdue-picture
overdue-picture: doc/images/rouen_che_overdue_set.png
