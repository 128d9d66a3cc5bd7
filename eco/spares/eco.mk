# Spare cells and revision register ECO

SPARES_DIR ?= $(BUILD)/eco/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_PATCHES := $(GATING_PATCHES) eco/spares/rtl.patch $(wildcard eco/spares/tb.patch)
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

# Synthesize the patched RTL, with the revision unit kept whole
SPARES_SYNTH_DIR := $(SPARES_DIR)/synth
SPARES_NETLIST := $(SPARES_SYNTH_DIR)/rouen_che.v

spares-synth: $(SPARES_NETLIST)

$(SPARES_NETLIST): SHELL := /bin/bash
$(SPARES_NETLIST): .SHELLFLAGS := -o pipefail -c
$(SPARES_NETLIST): $(SPARES_SRC)/applied.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(SPARES_SYNTH_DIR) $(LANES) $(THREADS) spares $(SPARES_RTL) 2>&1 | tee $(SPARES_SYNTH_DIR)/synth.log

# Layout by ECO on the routed 1.2 database
# Each stage saves a database in a folder of its own. The final stage,
# extraction, streaming and fill use the 1.0 flow's scripts on the ECO's
# folder, so the views are made exactly as those of 1.0 to 1.2.
SPARES_FLOW := $(SPARES_DIR)/flow
SPARES_STAGES := revision spares repair route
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
$(SPARES_FLOW)/route/rouen_che.odb: $(SPARES_FLOW)/repair/rouen_che.odb $(FLOW_SDC) $(SDC_FILES)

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

.PHONY: spares-edits spares-layout spares-final $(addprefix spares-,$(SPARES_STAGES))
spares-edits: $(SPARES_EDITS)
$(addprefix spares-,$(SPARES_STAGES)): spares-%: $(SPARES_FLOW)/%/rouen_che.odb
spares-layout: $(SPARES_FLOW)/route/rouen_che.odb
spares-final: $(SPARES_FLOW)/final/timing_summary.rpt $(SPARES_FLOW)/final/rouen_che.gds
