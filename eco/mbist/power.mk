# Power by operating phase with the memory test

include tools/eco_power.mk

ECO_POWER_DIR ?= $(ECO_DIR)/power
ECO_POWER_NETLIST := $(ECO_FLOW)/final/rouen_che.v
ECO_POWER_DEF := $(ECO_FLOW)/final/rouen_che.def
ECO_POWER_SPEF_TYP := $(ECO_FLOW)/final/rouen_che_nominal.spef
ECO_POWER_SPEF_SLOW := $(ECO_FLOW)/final/rouen_che_slow.spef
ECO_POWER_LAYOUT := $(ECO_POWER_NETLIST) $(ECO_POWER_DEF) $(ECO_POWER_SPEF_TYP) $(ECO_POWER_SPEF_SLOW)
ECO_POWER_BENCH := $(addprefix $(ECO_SRC)/tb/,che_tb_pkg.sv che_port_monitor.sv rouen_che_tb.sv) \
	eco/mbist/power_phases.sv
ECO_POWER_INPUTS := $(ECO_POWER_BENCH) $(ECO_SRC)/tb/che_mbist_tests.svh $(ECO_SRAM_MODEL) $(POWER_CASE) \
	tools/eco_power.mk tools/power.mk

# Run the workload and the memory test apart
# Activity counting slows a run from its start, not only inside its window, so each window run costs its whole
# prefix. Run on its own after reset, the memory test's window ends about 36,000 cycles in, and the workload's
# windows fall on the same core edges as in the 1.0 run. Either test after the other in one run would add that
# test's length to the other's window runs.
ECO_POWER_TEST_workload ?= workload
ECO_POWER_TEST_mbist ?= mbist
eco_power_run = $(ECO_POWER_SIM) $(ECO_POWER_NETLIST) $(ECO_POWER_BENCH) +test=$(ECO_POWER_TEST_$(1))
eco_power_find_mbist := --require mbist --only mbist

eco_power_runs := workload mbist
eco_power_logs := $(foreach run,$(eco_power_runs),$(ECO_POWER_DIR)/$(run)/phases.log)
eco_power_windows := $(foreach run,$(eco_power_runs),$(ECO_POWER_DIR)/$(run)/windows.tsv)
eco_power_targets := $(ECO_POWER_DIR)/layout.txt $(ECO_POWER_DIR)/windows.tsv $(ECO_POWER_DIR)/activity/index.tsv \
	$(ECO_POWER_DIR)/typ/power.tsv $(ECO_POWER_DIR)/slow/power.tsv $(ECO_POWER_DIR)/power_phases.rpt \
	$(eco_power_logs) $(eco_power_windows)
$(eco_power_targets): SHELL := /bin/bash
$(eco_power_targets): .SHELLFLAGS := -o pipefail -c

# Note the layout's files and the runs
# As for 1.0, the runs depend on this list and never on the layout's files, so that make leaves the ECO's layout
# alone. The run commands are listed too, so that another test list makes new phase runs.
$(ECO_POWER_DIR)/layout.txt: FORCE
	mkdir -p $(@D)
	{ stat -c '%n %s %Y' $(ECO_POWER_LAYOUT) && $(foreach run,$(eco_power_runs),echo '$(call eco_power_run,$(run))' &&) \
		true; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run each test once and log its phases
$(eco_power_logs): $(ECO_POWER_DIR)/%/phases.log: $(ECO_POWER_DIR)/layout.txt $(ECO_POWER_INPUTS)
	mkdir -p $(@D)
	$(call eco_power_run,$*) 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Find the windows, the memory test's alone in its own run
$(eco_power_windows): $(ECO_POWER_DIR)/%/windows.tsv: $(ECO_POWER_DIR)/%/phases.log scripts/power_windows.py
	python3 scripts/power_windows.py find --log $< $(eco_power_find_$*) --out $@

# Join the two runs' windows
# The memory test's windows are found first, so that a run without the test stops before any window run.
$(ECO_POWER_DIR)/windows.tsv: $(ECO_POWER_DIR)/mbist/windows.tsv $(ECO_POWER_DIR)/workload/windows.tsv \
		scripts/power_windows.py
	python3 scripts/power_windows.py merge --windows $(ECO_POWER_DIR)/workload/windows.tsv \
		--windows $(ECO_POWER_DIR)/mbist/windows.tsv --out $@

# Count each window's activity in a run of its own
# The windows of both runs share one queue of POWER_SIM_JOBS runs.
$(ECO_POWER_DIR)/activity/index.tsv: $(ECO_POWER_DIR)/windows.tsv $(eco_power_logs) scripts/power_windows.py \
		scripts/power_activity.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/power_windows.py simulate $(foreach run,$(eco_power_runs), \
		--windows $(ECO_POWER_DIR)/$(run)/windows.tsv --log $(ECO_POWER_DIR)/$(run)/phases.log \
		--sim '$(call eco_power_run,$(run))') \
		--sim-from '$(POWER_SIM_FROM)' --sim-to '$(POWER_SIM_TO)' --sim-timeout '$(POWER_SIM_TIMEOUT)' \
		--jobs $(POWER_SIM_JOBS) --dir $(@D) --out $@

# Report each window at one corner
eco_power_env = POWER_DEF=$(ECO_POWER_DEF) POWER_SDC=$(POWER_SDC) POWER_INDEX=$(ECO_POWER_DIR)/activity/index.tsv \
	THREADS=$(THREADS)

$(ECO_POWER_DIR)/typ/power.tsv: $(ECO_POWER_DIR)/activity/index.tsv $(ECO_POWER_DIR)/layout.txt $(POWER_SDC) \
		$(SDC_FILES) scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(eco_power_env) POWER_CORNER=typ POWER_LIBS='$(POWER_LIBS_TYP)' POWER_SPEF=$(ECO_POWER_SPEF_TYP) POWER_OUT=$(@D) \
		$(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

$(ECO_POWER_DIR)/slow/power.tsv: $(ECO_POWER_DIR)/activity/index.tsv $(ECO_POWER_DIR)/layout.txt $(POWER_SDC) \
		$(SDC_FILES) scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(eco_power_env) POWER_CORNER=slow POWER_LIBS='$(POWER_LIBS_SLOW)' POWER_SPEF=$(ECO_POWER_SPEF_SLOW) \
		POWER_OUT=$(@D) $(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

# Tabulate both corners
$(ECO_POWER_DIR)/power_phases.rpt: $(ECO_POWER_DIR)/windows.tsv $(ECO_POWER_DIR)/activity/index.tsv \
		$(ECO_POWER_DIR)/typ/power.tsv $(ECO_POWER_DIR)/slow/power.tsv scripts/power_windows.py
	python3 scripts/power_windows.py table --windows $< --index $(ECO_POWER_DIR)/activity/index.tsv \
		--typ $(ECO_POWER_DIR)/typ/power.tsv --slow $(ECO_POWER_DIR)/slow/power.tsv --out $@

eco-power-phases: $(ECO_POWER_DIR)/power_phases.rpt

# Refuse a run that never starts the memory test
# The workload in place of the memory test gives every 1.0 phase but not the test's, so the windows step must stop
# the target there.
ECO_POWER_BAD_DIR := $(ECO_POWER_DIR)/bad

test-eco-power-phases:
	@echo "power by phase with the workload in place of the memory test, which must fail"
	@rm -rf $(ECO_POWER_BAD_DIR)
	@mkdir -p $(ECO_POWER_BAD_DIR)
	@if $(MAKE) --no-print-directory eco-power-phases ECO_POWER_DIR=$(ECO_POWER_BAD_DIR) \
			ECO_POWER_TEST_mbist=workload > $(ECO_POWER_BAD_DIR)/make.log 2>&1; then \
		echo "the target passed a run without the memory test"; exit 1; fi
	@grep '^FAIL power windows' $(ECO_POWER_BAD_DIR)/make.log
	@echo "the target refused the run without the memory test"

.PHONY: eco-power-phases test-eco-power-phases
