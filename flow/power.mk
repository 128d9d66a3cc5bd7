# Power by operating phase

include tools/power.mk

POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(LAYOUT_DIR)/final/rouen_che.v
POWER_DEF ?= $(LAYOUT_DIR)/final/rouen_che.def
POWER_SPEF_TYP ?= $(LAYOUT_DIR)/final/rouen_che_nominal.spef
POWER_SPEF_SLOW ?= $(LAYOUT_DIR)/final/rouen_che_slow.spef
POWER_SDC ?= constraints/func.sdc
POWER_BENCH := tb/che_tb_pkg.sv tb/che_port_monitor.sv tb/rouen_che_tb.sv tb/power_phases.sv
POWER_CASE := $(wildcard tests/cases/workload/*.hex)
POWER_RUN = $(POWER_SIM) $(POWER_NETLIST) $(POWER_BENCH) +test=workload
POWER_LAYOUT := $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF_TYP) $(POWER_SPEF_SLOW)
OPENROAD ?= openroad

# Corner views
# Typical is 1.20 V and 25 C with the nominal parasitics, slow is 1.08 V and 125 C with the slow ones.
POWER_LIBS_TYP := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS_SLOW := $(STDCELL_SLOW) $(SRAM64_SLOW) $(SRAM32_SLOW)

power_targets := $(POWER_DIR)/layout.txt $(POWER_DIR)/phases.log $(POWER_DIR)/windows.tsv $(POWER_DIR)/activity/index.tsv \
	$(POWER_DIR)/typ/power.tsv $(POWER_DIR)/slow/power.tsv $(POWER_DIR)/power_phases.rpt
$(power_targets): SHELL := /bin/bash
$(power_targets): .SHELLFLAGS := -o pipefail -c

# Note the layout's files
# The runs read the layout as it stands and depend on this list of its files' sizes and times, not on the files, so
# that make never rebuilds a layout stage for them.
$(POWER_DIR)/layout.txt: FORCE
	mkdir -p $(@D)
	stat -c '%n %s %Y' $(POWER_LAYOUT) | cmp -s - $@ || stat -c '%n %s %Y' $(POWER_LAYOUT) > $@

# Run the workload once and log its phases
$(POWER_DIR)/phases.log: $(POWER_DIR)/layout.txt $(POWER_BENCH) $(POWER_CASE) tools/power.mk
	mkdir -p $(@D)
	$(POWER_RUN) 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Find the windows
$(POWER_DIR)/windows.tsv: $(POWER_DIR)/phases.log scripts/power_windows.py
	python3 scripts/power_windows.py find --log $< --out $@

# Count each window's activity in a run of its own
$(POWER_DIR)/activity/index.tsv: $(POWER_DIR)/windows.tsv $(POWER_DIR)/phases.log scripts/power_windows.py \
		scripts/power_activity.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/power_windows.py simulate --windows $< --log $(POWER_DIR)/phases.log --dir $(@D) --out $@ \
		--sim '$(POWER_RUN)' --sim-from '$(POWER_SIM_FROM)' --sim-to '$(POWER_SIM_TO)' \
		--sim-timeout '$(POWER_SIM_TIMEOUT)' --jobs $(POWER_SIM_JOBS)

# Report each window at one corner
power_env = POWER_DEF=$(POWER_DEF) POWER_SDC=$(POWER_SDC) POWER_INDEX=$(POWER_DIR)/activity/index.tsv \
	THREADS=$(THREADS)

$(POWER_DIR)/typ/power.tsv: $(POWER_DIR)/activity/index.tsv $(POWER_DIR)/layout.txt $(POWER_SDC) $(SDC_FILES) \
		scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(power_env) POWER_CORNER=typ POWER_LIBS='$(POWER_LIBS_TYP)' POWER_SPEF=$(POWER_SPEF_TYP) POWER_OUT=$(@D) \
		$(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

$(POWER_DIR)/slow/power.tsv: $(POWER_DIR)/activity/index.tsv $(POWER_DIR)/layout.txt $(POWER_SDC) $(SDC_FILES) \
		scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(power_env) POWER_CORNER=slow POWER_LIBS='$(POWER_LIBS_SLOW)' POWER_SPEF=$(POWER_SPEF_SLOW) POWER_OUT=$(@D) \
		$(OPENROAD) -exit -no_splash scripts/power_report.tcl 2>&1 | tee $(@D)/power.log

# Tabulate both corners
$(POWER_DIR)/power_phases.rpt: $(POWER_DIR)/windows.tsv $(POWER_DIR)/activity/index.tsv $(POWER_DIR)/typ/power.tsv \
		$(POWER_DIR)/slow/power.tsv scripts/power_windows.py
	python3 scripts/power_windows.py table --windows $< --index $(POWER_DIR)/activity/index.tsv \
		--typ $(POWER_DIR)/typ/power.tsv --slow $(POWER_DIR)/slow/power.tsv --out $@

power-phases: $(POWER_DIR)/power_phases.rpt

.PHONY: power-phases
