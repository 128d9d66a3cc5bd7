# Memory-test clock gating ECO

GATING_DIR ?= $(BUILD)/eco/mbist_gating
GATING_SRC := $(GATING_DIR)/src
GATING_PATCHES := eco/mbist/rtl.patch eco/mbist/tb.patch eco/mbist_gating/rtl.patch eco/mbist_gating/tb.patch
GATING_RTL = $(addprefix $(GATING_SRC)/,$(shell cat eco/mbist/rtl_files.txt 2>/dev/null))

.PHONY: gating-src gating-synth

# Apply the 1.1 patches and then the 1.2 patches to a copy of the 1.0 sources
gating-src: $(GATING_SRC)/applied.txt

$(GATING_SRC)/applied.txt: $(GATING_PATCHES) eco/mbist/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(GATING_SRC)
	mkdir -p $(GATING_SRC)
	cp -r rtl tb $(GATING_SRC)/
	for patch in $(GATING_PATCHES); do \
		patch -d $(GATING_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(GATING_PATCHES) > $@

# Synthesize the patched RTL
GATING_SYNTH_DIR := $(GATING_DIR)/synth
GATING_NETLIST := $(GATING_SYNTH_DIR)/rouen_che.v

gating-synth: $(GATING_NETLIST)

$(GATING_NETLIST): SHELL := /bin/bash
$(GATING_NETLIST): .SHELLFLAGS := -o pipefail -c
$(GATING_NETLIST): $(GATING_SRC)/applied.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(GATING_SYNTH_DIR) $(LANES) $(THREADS) eco $(GATING_RTL) 2>&1 | tee $(GATING_SYNTH_DIR)/synth.log

# Layout by ECO on the routed 1.1 database
# Each stage saves a database in a folder of its own. The final stage,
# extraction, streaming and fill use the 1.0 flow's scripts on the ECO's
# folder, so the views are made exactly as those of 1.0 and 1.1.
GATING_FLOW := $(GATING_DIR)/flow
GATING_STAGES := gates repair route
GATING_START := $(ECO_FLOW)/final/rouen_che.odb
GATING_EDITS := $(GATING_FLOW)/edits.tcl
gating_env = FLOW_BUILD=$(abspath $(GATING_FLOW)) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	ECO_START=$(abspath $(GATING_START)) ECO_EDITS=$(abspath $(GATING_EDITS)) \
	ECO_RELEASE_CELLS=$(abspath $(ECO_FLOW)/start_cells.txt) \
	ECO_START_LATENCY=$(abspath $(GATING_FLOW)/latency_start.tsv)
gating_databases := $(foreach stage,$(GATING_STAGES),$(GATING_FLOW)/$(stage)/rouen_che.odb)

$(gating_databases) $(GATING_EDITS) $(GATING_FLOW)/latency_start.tsv: SHELL := /bin/bash
$(gating_databases) $(GATING_EDITS) $(GATING_FLOW)/latency_start.tsv: .SHELLFLAGS := -o pipefail -c

# List the gates and their enable cones
$(GATING_EDITS): $(GATING_NETLIST) $(ECO_NETLIST) eco/mbist_gating/gates.py eco/mbist/cones.py
	mkdir -p $(@D)
	python3 eco/mbist_gating/gates.py --new $(GATING_NETLIST) --old $(ECO_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
		--out $@ 2>&1 | tee $(@D)/gates.log

# Time each unit's tree on the extracted 1.1 layout
$(GATING_FLOW)/latency_start.tsv: $(GATING_START) $(ECO_FLOW)/final/timing_summary.rpt eco/mbist_gating/latency.tcl \
		eco/mbist_gating/gating_common.tcl flow/corners.tcl
	mkdir -p $(@D)
	$(gating_env) LATENCY_DB=$(abspath $(GATING_START)) LATENCY_SPEF=$(abspath $(ECO_FLOW)/final/rouen_che) \
		LATENCY_OUT=$(abspath $@) $(pnr_command) eco/mbist_gating/latency.tcl 2>&1 | tee $(@D)/latency_start.log

$(GATING_FLOW)/%/rouen_che.odb: eco/mbist_gating/%.tcl eco/mbist_gating/gating_common.tcl eco/mbist/eco_common.tcl \
		flow/common.tcl flow/settings.tcl flow/corners.tcl
	mkdir -p $(@D)
	$(gating_env) $(pnr_command) eco/mbist_gating/$*.tcl 2>&1 | tee $(@D)/$*.log

$(GATING_FLOW)/gates/rouen_che.odb: $(GATING_START) $(GATING_EDITS) $(FLOW_SDC) $(SDC_FILES)
$(GATING_FLOW)/repair/rouen_che.odb: $(GATING_FLOW)/gates/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)
$(GATING_FLOW)/route/rouen_che.odb: $(GATING_FLOW)/repair/rouen_che.odb $(GATING_FLOW)/latency_start.tsv \
	$(FLOW_SDC) $(SDC_FILES)

# Check, extract and stream with the 1.0 flow's scripts
$(GATING_FLOW)/final/rouen_che.odb: SHELL := /bin/bash
$(GATING_FLOW)/final/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(GATING_FLOW)/final/rouen_che.odb: $(GATING_FLOW)/route/rouen_che.odb flow/final.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(gating_env) $(pnr_command) flow/final.tcl 2>&1 | tee $(@D)/final.log

$(GATING_FLOW)/final/timing_summary.rpt: SHELL := /bin/bash
$(GATING_FLOW)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(GATING_FLOW)/final/timing_summary.rpt: $(GATING_FLOW)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(gating_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log

$(GATING_FLOW)/final/rouen_che_unfilled.gds: $(GATING_FLOW)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(GATING_FLOW)/final/rouen_che.gds: SHELL := /bin/bash
$(GATING_FLOW)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(GATING_FLOW)/final/rouen_che.gds: $(GATING_FLOW)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(GATING_FLOW)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(GATING_FLOW)/fill --out $@ 2>&1 | tee $(GATING_FLOW)/fill/fill.log

# Compare each unit's clock latency with 1.1, both extracted as for sign-off
$(GATING_FLOW)/final/latency.tsv: $(GATING_FLOW)/final/timing_summary.rpt eco/mbist_gating/latency.tcl \
		eco/mbist_gating/gating_common.tcl
	$(gating_env) LATENCY_DB=$(abspath $(GATING_FLOW)/final/rouen_che.odb) \
		LATENCY_SPEF=$(abspath $(GATING_FLOW)/final/rouen_che) LATENCY_OUT=$(abspath $@) \
		$(pnr_command) eco/mbist_gating/latency.tcl 2>&1 | tee $(@D)/latency.log

$(GATING_FLOW)/final/latency.rpt: $(GATING_FLOW)/latency_start.tsv $(GATING_FLOW)/final/latency.tsv \
		scripts/compare_latency.py
	python3 scripts/compare_latency.py --before $(GATING_FLOW)/latency_start.tsv \
		--after $(GATING_FLOW)/final/latency.tsv --out $@

.PHONY: gating-edits gating-layout gating-final gating-latency $(addprefix gating-,$(GATING_STAGES))
gating-edits: $(GATING_EDITS)
$(addprefix gating-,$(GATING_STAGES)): gating-%: $(GATING_FLOW)/%/rouen_che.odb
gating-layout: $(GATING_FLOW)/route/rouen_che.odb
gating-final: $(GATING_FLOW)/final/timing_summary.rpt $(GATING_FLOW)/final/rouen_che.gds
gating-latency: $(GATING_FLOW)/final/latency.rpt

# Own checks on the 1.2 layout
# The 1.0 checks run on the ECO's folder, with its databases held old as
# for 1.1.
GATING_CHECK_DIR := $(GATING_DIR)/checks
gating_hold_old := -o $(GATING_FLOW)/final/rouen_che.odb -o $(GATING_FLOW)/final/timing_summary.rpt \
	-o $(GATING_FLOW)/route/rouen_che.odb
gating_check = $(MAKE) --no-print-directory LAYOUT_DIR=$(GATING_FLOW) CHECK_DIR=$(GATING_CHECK_DIR) $(gating_hold_old)

.PHONY: gating-own-checks gating-scan-check gating-reset-check gating-skew-check gating-stall-check
.PHONY: gating-chip-layers-check gating-floorplan-check gating-bist-clock-check

gating-scan-check: $(GATING_FLOW)/final/rouen_che.v
	$(gating_check) scan-check

gating-reset-check: $(GATING_SRC)/applied.txt $(GATING_FLOW)/final/rouen_che.v
	$(gating_check) reset-check RESET_RTL="$(GATING_RTL)"

gating-skew-check: $(GATING_FLOW)/final/timing_summary.rpt
	$(gating_check) skew-check

gating-stall-check: $(GATING_FLOW)/final/timing_summary.rpt
	$(gating_check) stall-check

gating-chip-layers-check: $(GATING_FLOW)/final/rouen_che.gds
	$(gating_check) chip-layers-check

gating-floorplan-check: $(GATING_FLOW)/final/rouen_che.def
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan/rouen_che.def $<

gating-bist-clock-check: $(GATING_FLOW)/final/rouen_che.def scripts/check_bist_clock.py
	python3 scripts/check_bist_clock.py $<

gating-own-checks: gating-scan-check gating-reset-check gating-skew-check gating-stall-check \
	gating-chip-layers-check gating-floorplan-check gating-bist-clock-check gating-latency

# Hand-off views of release 1.2
GATING_HANDOFF_DIR := $(GATING_DIR)/handoff
gating_handoff_models := $(addprefix $(GATING_HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
gating_handoff_env = $(gating_env) HANDOFF_DIR=$(abspath $(GATING_HANDOFF_DIR))

$(gating_handoff_models): SHELL := /bin/bash
$(gating_handoff_models): .SHELLFLAGS := -o pipefail -c

$(GATING_HANDOFF_DIR)/rouen_che.lef $(GATING_HANDOFF_DIR)/rouen_che_func.sdc &: $(GATING_FLOW)/final/timing_summary.rpt \
		flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(GATING_HANDOFF_DIR)
	$(gating_handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | tee $(GATING_HANDOFF_DIR)/handoff_func.log

$(GATING_HANDOFF_DIR)/rouen_che_shift.sdc: $(GATING_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(gating_handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

$(GATING_HANDOFF_DIR)/rouen_che_%.lib: $(GATING_HANDOFF_DIR)/rouen_che_func.sdc $(GATING_FLOW)/final/timing_summary.rpt \
		flow/timing_model.tcl
	$(gating_handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

.PHONY: gating-handoff
gating-handoff: $(gating_handoff_models) $(GATING_FLOW)/final/rouen_che.gds
	cp $(GATING_FLOW)/final/rouen_che.gds $(GATING_FLOW)/final/rouen_che.v $(GATING_FLOW)/final/rouen_che_slow.spef \
		$(GATING_FLOW)/final/rouen_che_fast.spef $(GATING_HANDOFF_DIR)/

# Sign off the 1.2 layout
signoff-mbist-gating: $(GATING_FLOW)/final/rouen_che.gds $(GATING_FLOW)/final/timing_summary.rpt \
		$(gating_handoff_models)
	status=0; \
	signoff run signoff/rouen_che_mbist_gating.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) gating-own-checks || status=1; \
	exit $$status

.PHONY: signoff-mbist-gating
include tools/gating_equivalence.mk

# Refuse a unit that comes early
# The controller's 1.2 latency is taken 50 ps below its 1.1 latency.
test-gating-latency-check: $(GATING_FLOW)/latency_start.tsv scripts/compare_latency.py
	@echo "latency check with u_mbist 50 ps early, which must fail"
	@awk '$$1 == "u_mbist" { $$3 = sprintf("%.4f", $$3 - 0.05) } { print }' $< > $(GATING_DIR)/latency_early.tsv
	@if python3 scripts/compare_latency.py --before $< --after $(GATING_DIR)/latency_early.tsv \
			--out $(GATING_DIR)/latency_early.rpt > $(GATING_DIR)/latency_early.log 2>&1; then \
		echo "the check passed an early unit"; exit 1; fi
	@grep '^FAIL latency early: u_mbist' $(GATING_DIR)/latency_early.log
	@echo "the check refused the early unit"

.PHONY: test-gating-latency-check
