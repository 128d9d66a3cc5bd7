# Timing with the metal fill

FILL_TIMING_DIR ?= $(BUILD)/fill_timing
SHIFT_SDC ?= constraints/shift.sdc
FILL_SPEF := $(FILL_TIMING_DIR)/rouen_che_slow.spef $(FILL_TIMING_DIR)/rouen_che_fast.spef
fill_modes := func shift
fill_timing_logs := $(foreach mode,$(fill_modes),$(FILL_TIMING_DIR)/$(mode)_unfilled.log $(FILL_TIMING_DIR)/$(mode)_filled.log)

$(FILL_TIMING_DIR)/rects.txt $(FILL_SPEF) $(fill_timing_logs) $(FILL_TIMING_DIR)/fill_timing.rpt: SHELL := /bin/bash
$(FILL_TIMING_DIR)/rects.txt $(FILL_SPEF) $(fill_timing_logs) $(FILL_TIMING_DIR)/fill_timing.rpt: .SHELLFLAGS := -o pipefail -c

# List the fill of the filled GDS
$(FILL_TIMING_DIR)/rects.txt: $(LAYOUT_DIR)/final/rouen_che.gds scripts/fill_rects.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_rects.py --gds $< --top rouen_che --out $@ 2>&1 | tee $(@D)/rects.log

# Extract a copy of the routed database with the fill in it
$(FILL_TIMING_DIR)/rouen_che_fast.spef: $(FILL_TIMING_DIR)/rouen_che_slow.spef ;
$(FILL_TIMING_DIR)/rouen_che_slow.spef: $(FILL_TIMING_DIR)/rects.txt $(LAYOUT_DIR)/final/rouen_che.odb \
		flow/fill_extract.tcl flow/settings.tcl
	$(layout_env) FILL_RECTS=$(abspath $<) FILL_TIMING_DIR=$(abspath $(@D)) $(pnr_command) flow/fill_extract.tcl \
		2>&1 | tee $(@D)/extract.log

# Time each mode without and with the fill
# The arguments are the mode and the two parasitics files.
fill_timing_run = CHECK_DEF=$(LAYOUT_DIR)/final/rouen_che.def CHECK_SDC=constraints/$(1).sdc CHECK_CLOCKS=propagated \
	$(call spef_env,$(2)) $(pnr_command) scripts/fill_timing.tcl 2>&1 | tee $@

$(FILL_TIMING_DIR)/%_unfilled.log: $(LAYOUT_DIR)/final/rouen_che.def $(call stage_spef,final) scripts/fill_timing.tcl \
		scripts/timing_design.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(call fill_timing_run,$*,$(call stage_spef,final))

$(FILL_TIMING_DIR)/%_filled.log: $(LAYOUT_DIR)/final/rouen_che.def $(FILL_SPEF) scripts/fill_timing.tcl \
		scripts/timing_design.tcl $(SDC_FILES)
	$(call fill_timing_run,$*,$(FILL_SPEF))

# Tabulate the slacks
$(FILL_TIMING_DIR)/fill_timing.rpt: $(fill_timing_logs)
	for log in $^; do \
		name=$$(basename $$log .log); \
		test $$(grep -c '^slack ' $$log) -eq 4 || { echo "$$log: not four slacks"; exit 1; }; \
		grep -q '^limits ' $$log || { echo "$$log: no limits line"; exit 1; }; \
		sed -n "s/^\(slack\|limits\) /$${name/_/ } \1 /p" $$log; \
	done | tee $@

fill-timing: $(FILL_TIMING_DIR)/fill_timing.rpt

.PHONY: fill-timing
