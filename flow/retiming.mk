# Retiming analysis of the MAC and rounding pipelines

RETIMING_DIR ?= $(BUILD)/retiming
RETIMING_NETLIST ?= $(LAYOUT_DIR)/final/rouen_che.v
RETIMING_SPEF ?= $(LAYOUT_DIR)/final/rouen_che_slow.spef
RETIMING_SDC ?= $(FUNC_SDC)

# Name the layout that the figures come from
RETIMING_LAYOUT ?= run 07 (commit 410cdf7)

retiming_env = RETIMING_NETLIST=$(RETIMING_NETLIST) RETIMING_SPEF=$(RETIMING_SPEF) RETIMING_SDC=$(RETIMING_SDC) \
	RETIMING_LAYOUT="$(RETIMING_LAYOUT)"
retiming_paths = $(retiming_env) RETIMING_WIRES=$(1) RETIMING_REPORT=$(RETIMING_DIR)/stage_paths_$(1).rpt \
	$(pnr_command) scripts/retiming_paths.tcl 2>&1 | tee $(RETIMING_DIR)/stage_paths_$(1).log

retiming test-retiming: SHELL := /bin/bash
retiming test-retiming: .SHELLFLAGS := -o pipefail -c

# Time the stages with extracted and with ideal wires, then retime them
# The routed netlist and parasitics are read, not made. As prerequisites they
# would let make rebuild the layout whenever a flow script is newer.
retiming: scripts/retiming_paths.tcl scripts/retiming.py flow/settings.tcl
	mkdir -p $(RETIMING_DIR)
	$(call retiming_paths,extracted)
	$(call retiming_paths,ideal)
	python3 scripts/retiming.py $(RETIMING_DIR)/stage_paths_extracted.rpt $(RETIMING_DIR)/stage_paths_ideal.rpt \
		--out $(RETIMING_DIR)/retiming.rpt 2>&1 | tee $(RETIMING_DIR)/retiming.log

# Refuse a report cut short in an arc line
retiming_bad := $(RETIMING_DIR)/bad

test-retiming: scripts/retiming.py tests/cases/retiming_bad.rpt
	mkdir -p $(retiming_bad)
	@echo "retiming analysis of tests/cases/retiming_bad.rpt, which must fail"
	@if python3 scripts/retiming.py tests/cases/retiming_bad.rpt tests/cases/retiming_bad.rpt \
			--out $(retiming_bad)/retiming.rpt > $(retiming_bad)/retiming.log 2>&1; then \
		echo "the analysis passed a cut report"; exit 1; fi
	@cat $(retiming_bad)/retiming.log
	@grep -q '^FAIL retiming' $(retiming_bad)/retiming.log || { echo "the analysis failed without a FAIL line"; exit 1; }
	@grep -q '^error: line 23: unread arc' $(retiming_bad)/retiming.log || \
		{ echo "the analysis failed for another reason"; exit 1; }
	@echo "the analysis refused the cut report"

.PHONY: retiming test-retiming
