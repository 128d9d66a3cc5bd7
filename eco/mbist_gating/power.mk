# Power by operating phase with the memory test's clocks gated

include tools/gating_power.mk

GATING_POWER_DIR ?= $(GATING_DIR)/power
GATING_POWER_FINAL ?= $(GATING_DIR)/flow/final
GATING_POWER_NETLIST ?= $(GATING_POWER_FINAL)/rouen_che.v
GATING_POWER_DEF ?= $(GATING_POWER_FINAL)/rouen_che.def
GATING_POWER_SPEF_TYP ?= $(GATING_POWER_FINAL)/rouen_che_nominal.spef
GATING_POWER_SPEF_SLOW ?= $(GATING_POWER_FINAL)/rouen_che_slow.spef
GATING_POWER_LAYOUT = $(GATING_POWER_NETLIST) $(GATING_POWER_DEF) $(GATING_POWER_SPEF_TYP) $(GATING_POWER_SPEF_SLOW)
GATING_POWER_BENCH := $(addprefix $(GATING_SRC)/tb/,che_tb_pkg.sv che_port_monitor.sv rouen_che_tb.sv) \
	eco/mbist/power_phases.sv $(GATING_POWER_MONITOR)
GATING_POWER_INPUTS := $(GATING_SRC)/applied.txt $(GATING_POWER_BENCH) $(GATING_SRC)/tb/che_mbist_tests.svh \
	$(GATING_POWER_SRAM_MODEL) $(POWER_CASE) tools/gating_power.mk tools/power.mk

# Run the workload and the memory test apart, as for 1.1
GATING_POWER_TEST_workload ?= workload
GATING_POWER_TEST_mbist ?= mbist
gating_power_run = $(GATING_POWER_SIM) $(GATING_POWER_NETLIST) $(GATING_POWER_BENCH) +test=$(GATING_POWER_TEST_$(1))
gating_power_find_mbist := --require mbist --only mbist

gating_power_runs := workload mbist
gating_power_logs = $(foreach run,$(gating_power_runs),$(GATING_POWER_DIR)/$(run)/phases.log)
gating_power_windows = $(foreach run,$(gating_power_runs),$(GATING_POWER_DIR)/$(run)/windows.tsv)
gating_power_targets = $(GATING_POWER_DIR)/layout.txt $(GATING_POWER_DIR)/windows.tsv \
	$(GATING_POWER_DIR)/activity/index.tsv $(GATING_POWER_DIR)/typ/power.tsv $(GATING_POWER_DIR)/slow/power.tsv \
	$(GATING_POWER_DIR)/power_phases.rpt $(gating_power_logs) $(gating_power_windows)
$(gating_power_targets): SHELL := /bin/bash
$(gating_power_targets): .SHELLFLAGS := -o pipefail -c

# Note the layout's files and the runs
# As for 1.0 and 1.1, the runs depend on this list and never on the layout's files, so that make leaves the layout
# alone.
$(GATING_POWER_DIR)/layout.txt: FORCE
	mkdir -p $(@D)
	{ stat -c '%n %s %Y' $(GATING_POWER_LAYOUT) && \
		$(foreach run,$(gating_power_runs),echo '$(call gating_power_run,$(run))' &&) true; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# List the gate cells that the monitor watches
# A layout without them stops here, before any run, with the cells it lacks. The list is replaced only when it
# changes, so that an edit of the check alone runs no simulation again.
$(GATING_POWER_DIR)/gates.tsv: $(GATING_POWER_DIR)/layout.txt scripts/check_gate_toggles.py
	python3 scripts/check_gate_toggles.py gates --netlist $(GATING_POWER_NETLIST) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run each test once and log its phases and gated clocks
$(gating_power_logs): $(GATING_POWER_DIR)/%/phases.log: $(GATING_POWER_DIR)/layout.txt $(GATING_POWER_INPUTS) \
		$(if $(GATING_POWER_MONITOR),$(GATING_POWER_DIR)/gates.tsv)
	mkdir -p $(@D)
	$(call gating_power_run,$*) 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Find the windows, the memory test's alone in its own run
$(gating_power_windows): $(GATING_POWER_DIR)/%/windows.tsv: $(GATING_POWER_DIR)/%/phases.log scripts/power_windows.py
	python3 scripts/power_windows.py find --log $< $(gating_power_find_$*) --out $@

# Join the two runs' windows
$(GATING_POWER_DIR)/windows.tsv: $(GATING_POWER_DIR)/mbist/windows.tsv $(GATING_POWER_DIR)/workload/windows.tsv \
		scripts/power_windows.py
	python3 scripts/power_windows.py merge --windows $(GATING_POWER_DIR)/workload/windows.tsv \
		--windows $(GATING_POWER_DIR)/mbist/windows.tsv --out $@

# Check the gated clocks of both phase runs
# Each run is judged by its own windows. The joined list would lend the memory test's times to the workload run.
$(GATING_POWER_DIR)/toggles.rpt: $(gating_power_logs) $(gating_power_windows) scripts/check_gate_toggles.py
	python3 scripts/check_gate_toggles.py check $(foreach run,$(gating_power_runs), \
		--run $(run) $(GATING_POWER_DIR)/$(run)/phases.log $(GATING_POWER_DIR)/$(run)/windows.tsv) --out $@

gating-toggle-check: $(GATING_POWER_DIR)/toggles.rpt

# Count each window's activity in a run of its own
$(GATING_POWER_DIR)/activity/index.tsv: $(GATING_POWER_DIR)/windows.tsv $(gating_power_logs) \
		scripts/power_windows.py scripts/power_activity.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/power_windows.py simulate $(foreach run,$(gating_power_runs), \
		--windows $(GATING_POWER_DIR)/$(run)/windows.tsv --log $(GATING_POWER_DIR)/$(run)/phases.log \
		--sim '$(call gating_power_run,$(run))') \
		--sim-from '$(POWER_SIM_FROM)' --sim-to '$(POWER_SIM_TO)' --sim-timeout '$(POWER_SIM_TIMEOUT)' \
		--jobs $(POWER_SIM_JOBS) --dir $(@D) --out $@

# Check the gated clocks of the window runs too
# They replay the phase runs up to each window's end, and DRX capture runs once more with the engine gate forced on.
$(GATING_POWER_DIR)/activity/toggles.rpt: $(GATING_POWER_DIR)/activity/index.tsv scripts/check_gate_toggles.py
	python3 scripts/check_gate_toggles.py check $(foreach run,$(gating_power_runs), \
		--window-runs $(GATING_POWER_DIR)/$(run)/windows.tsv $(@D)) --sim-timeout '$(POWER_SIM_TIMEOUT)' --out $@

# Report each window at one corner
gating_power_env = POWER_DEF=$(GATING_POWER_DEF) POWER_SDC=$(POWER_SDC) \
	POWER_INDEX=$(GATING_POWER_DIR)/activity/index.tsv THREADS=$(THREADS)

$(GATING_POWER_DIR)/typ/power.tsv: $(GATING_POWER_DIR)/activity/index.tsv $(GATING_POWER_DIR)/layout.txt \
		$(POWER_SDC) $(SDC_FILES) scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(gating_power_env) POWER_CORNER=typ POWER_LIBS='$(POWER_LIBS_TYP)' POWER_SPEF=$(GATING_POWER_SPEF_TYP) \
		POWER_OUT=$(@D) $(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

$(GATING_POWER_DIR)/slow/power.tsv: $(GATING_POWER_DIR)/activity/index.tsv $(GATING_POWER_DIR)/layout.txt \
		$(POWER_SDC) $(SDC_FILES) scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(gating_power_env) POWER_CORNER=slow POWER_LIBS='$(POWER_LIBS_SLOW)' POWER_SPEF=$(GATING_POWER_SPEF_SLOW) \
		POWER_OUT=$(@D) $(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

# Tabulate both corners
$(GATING_POWER_DIR)/power_phases.rpt: $(GATING_POWER_DIR)/windows.tsv $(GATING_POWER_DIR)/activity/index.tsv \
		$(GATING_POWER_DIR)/typ/power.tsv $(GATING_POWER_DIR)/slow/power.tsv scripts/power_windows.py
	python3 scripts/power_windows.py table --windows $< --index $(GATING_POWER_DIR)/activity/index.tsv \
		--typ $(GATING_POWER_DIR)/typ/power.tsv --slow $(GATING_POWER_DIR)/slow/power.tsv --out $@

# Set the figures beside 1.0 and 1.1 and against the budgets
# A release's own report is read where the build holds it, and its run record's figures otherwise. A window over its
# budget fails the target unless signoff/pending lists it as power_<window>, and the report is then left as .tmp.
GATING_POWER_PENDING ?= signoff/pending
gating_power_budget = python3 scripts/power_budget.py --report $(1) \
	--release 1.0=$(POWER_DIR)/power_phases.json --release 1.1=$(ECO_POWER_DIR)/power_phases.json \
	--pending $(2) --out $(3)

$(GATING_POWER_DIR)/budget.rpt: $(GATING_POWER_DIR)/power_phases.rpt scripts/power_budget.py $(GATING_POWER_PENDING)
	$(call gating_power_budget,$(GATING_POWER_DIR)/power_phases.json,$(GATING_POWER_PENDING),$@.tmp)
	mv $@.tmp $@

gating-power-phases: $(GATING_POWER_DIR)/power_phases.rpt $(GATING_POWER_DIR)/budget.rpt \
	$(GATING_POWER_DIR)/toggles.rpt $(GATING_POWER_DIR)/activity/toggles.rpt

# Refuse a run that never starts the memory test
GATING_POWER_BAD_DIR := $(GATING_POWER_DIR)/bad_windows

test-gating-power-phases:
	@echo "1.2 power by phase with the workload in place of the memory test, which must fail"
	@rm -rf $(GATING_POWER_BAD_DIR)
	@mkdir -p $(GATING_POWER_BAD_DIR)
	@if $(MAKE) --no-print-directory gating-power-phases GATING_POWER_DIR=$(GATING_POWER_BAD_DIR) \
			GATING_POWER_TEST_mbist=workload > $(GATING_POWER_BAD_DIR)/make.log 2>&1; then \
		echo "the target passed a run without the memory test"; exit 1; fi
	@grep '^FAIL power windows' $(GATING_POWER_BAD_DIR)/make.log
	@echo "the target refused the run without the memory test"

# Refuse a window over its budget that the pending list leaves out
# A copy of the report raises DRX capture to 5.90 mW at the typical corner, over its budget of 5.81 mW. The check
# must fail on it with the pending list as it is, and pass once a copy of the list names the window.
GATING_POWER_BUDGET_BAD_DIR := $(GATING_POWER_DIR)/bad_budget

test-gating-power-budget: $(GATING_POWER_DIR)/power_phases.rpt scripts/power_budget.py $(GATING_POWER_PENDING)
	@echo "power budget check with DRX capture over its budget, which must fail unless listed as pending"
	@rm -rf $(GATING_POWER_BUDGET_BAD_DIR)
	@mkdir -p $(GATING_POWER_BUDGET_BAD_DIR)
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
		w = [w for w in r["windows"] if w["name"] == "drx_capture"]; assert len(w) == 1, "no drx_capture window"; \
		w[0]["typ"]["total"] = 5.90; json.dump(r, open(sys.argv[2], "w"))' \
		$(GATING_POWER_DIR)/power_phases.json $(GATING_POWER_BUDGET_BAD_DIR)/power_phases.json
	@if $(call gating_power_budget,$(GATING_POWER_BUDGET_BAD_DIR)/power_phases.json,$(GATING_POWER_PENDING),\
			$(GATING_POWER_BUDGET_BAD_DIR)/unlisted.rpt) > $(GATING_POWER_BUDGET_BAD_DIR)/unlisted.log 2>&1; then \
		echo "the check passed DRX capture over its budget"; exit 1; fi
	@grep '^OVER BUDGET\|^FAIL power budget' $(GATING_POWER_BUDGET_BAD_DIR)/unlisted.log
	@cp $(GATING_POWER_PENDING) $(GATING_POWER_BUDGET_BAD_DIR)/pending
	@echo "power_drx_capture  test input: DRX capture at 5.90 mW" >> $(GATING_POWER_BUDGET_BAD_DIR)/pending
	@$(call gating_power_budget,$(GATING_POWER_BUDGET_BAD_DIR)/power_phases.json,\
		$(GATING_POWER_BUDGET_BAD_DIR)/pending,$(GATING_POWER_BUDGET_BAD_DIR)/listed.rpt) \
		> $(GATING_POWER_BUDGET_BAD_DIR)/listed.log 2>&1 || { cat $(GATING_POWER_BUDGET_BAD_DIR)/listed.log; \
		echo "the check failed a miss that the pending list names"; exit 1; }
	@grep '^OPEN\|^PASS power budget' $(GATING_POWER_BUDGET_BAD_DIR)/listed.log
	@echo "the check refused the unlisted miss and passed the listed one"

# Refuse a collar gate on the controller's enable
# The copy of the netlist moves the GATE pin of the first collar gate after the controller's onto the controller's
# enable net. That collar's clock then rises at register writes, which a check that allows writes for every unit
# would pass.
GATING_POWER_TOGGLE_BAD_DIR := $(GATING_POWER_DIR)/bad_enable

test-gating-toggle-check: tests/cases/gating_collar_enable.sed
	@echo "gate toggle check with a collar gate on the controller's enable, which must fail"
	@rm -rf $(GATING_POWER_TOGGLE_BAD_DIR)
	@mkdir -p $(GATING_POWER_TOGGLE_BAD_DIR)
	@sed -f tests/cases/gating_collar_enable.sed $(GATING_POWER_NETLIST) > $(GATING_POWER_TOGGLE_BAD_DIR)/rouen_che.v
	@if cmp -s $(GATING_POWER_NETLIST) $(GATING_POWER_TOGGLE_BAD_DIR)/rouen_che.v; then \
		echo "the edit changed nothing in $(GATING_POWER_NETLIST)"; exit 1; fi
	@diff $(GATING_POWER_NETLIST) $(GATING_POWER_TOGGLE_BAD_DIR)/rouen_che.v || true
	@if $(MAKE) --no-print-directory gating-toggle-check GATING_POWER_DIR=$(GATING_POWER_TOGGLE_BAD_DIR) \
			GATING_POWER_NETLIST=$(GATING_POWER_TOGGLE_BAD_DIR)/rouen_che.v > $(GATING_POWER_TOGGLE_BAD_DIR)/make.log 2>&1; then \
		echo "the check passed a collar gate on the controller's enable"; exit 1; fi
	@grep '^FAIL gate toggles' $(GATING_POWER_TOGGLE_BAD_DIR)/make.log
	@echo "the check refused the collar gate on the controller's enable"

.PHONY: gating-power-phases gating-toggle-check test-gating-power-phases test-gating-toggle-check \
	test-gating-power-budget
