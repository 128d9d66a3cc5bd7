# Own checks

CHECK_DIR ?= $(BUILD)/checks
CHECK_CASES := $(CHECK_DIR)/cases

# Pick the latest layout
# A check takes the first of the listed stages whose database exists, else the last one listed.
layout_stage = $(firstword $(foreach stage,$(1),$(if $(wildcard $(LAYOUT_DIR)/$(stage)/rouen_che.odb),$(stage))) \
	$(lastword $(1)))

# Describe a stage for the timer
# Only the placed and the final stage write a DEF, and the final stage alone has extracted parasitics. Before the
# clock tree the clocks are ideal.
stage_def = $(if $(filter place final,$(1)),$(LAYOUT_DIR)/$(1)/rouen_che.def,$(CHECK_DIR)/layout/$(1).def)
stage_clocks = $(if $(filter place,$(1)),ideal,propagated)
stage_spef = $(if $(filter final,$(1)),$(LAYOUT_DIR)/final/rouen_che_slow.spef $(LAYOUT_DIR)/final/rouen_che_fast.spef)
spef_env = CHECK_SPEF_SLOW=$(word 1,$(1)) CHECK_SPEF_FAST=$(word 2,$(1))

%/place/rouen_che.def: %/place/rouen_che.odb ;

# Write a stage out as DEF
# The timer can't read the router's database, so the router writes it out.
$(CHECK_DIR)/layout/%.def: SHELL := /bin/bash
$(CHECK_DIR)/layout/%.def: .SHELLFLAGS := -o pipefail -c
$(CHECK_DIR)/layout/%.def: $(LAYOUT_DIR)/%/rouen_che.odb scripts/layout_def.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(pnr_command) scripts/layout_def.tcl 2>&1 | tee $(@D)/$*.log

# Scan shift through every chain
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(call layout_stage,final place)/rouen_che.v
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_SEED ?= 1

scan-check: $(SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/lengths.args \
		--list $(SCAN_DIR)/chains.txt 2>&1 | tee $(SCAN_DIR)/walk.log
	$(call sim_bench,scan_shift_tb,$(SCAN_NETLIST) tb/scan_shift_tb.sv $$(cat $(SCAN_DIR)/lengths.args) \
		+seed=$(SCAN_SEED)) 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log

# Control outputs after reset, in four states
RESET_RTL ?= $(RTL)
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_DIR ?= $(CHECK_DIR)/reset

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(RESET_RTL) tb/reset_known_tb.sv
	mkdir -p $(RESET_DIR)
	$(call sim_bench,reset_known_tb,$(RESET_RTL) tb/reset_known_tb.sv) 2>&1 | tee $(RESET_DIR)/rtl.log
	grep -q '^PASS reset' $(RESET_DIR)/rtl.log

reset-check-netlist: $(RESET_NETLIST) tb/reset_known_tb.sv
	mkdir -p $(RESET_DIR)
	$(call sim_bench,reset_known_tb,$(RESET_NETLIST) tb/reset_known_tb.sv) 2>&1 | tee $(RESET_DIR)/netlist.log
	grep -q '^PASS reset' $(RESET_DIR)/netlist.log

# Core clock skew
SKEW_LIMIT_NS ?= 0.6
SKEW_STAGE ?= $(call layout_stage,final cts)
SKEW_DEF ?= $(call stage_def,$(SKEW_STAGE))
SKEW_SPEF ?= $(call stage_spef,$(SKEW_STAGE))
SKEW_DIR ?= $(CHECK_DIR)/skew

skew-check: $(SKEW_DEF) $(SKEW_SPEF) scripts/clock_skew.tcl scripts/timing_design.tcl $(FUNC_SDC) $(SDC_FILES)
	mkdir -p $(SKEW_DIR)
	CHECK_DEF=$(SKEW_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_CLOCKS=propagated CHECK_LIMIT_NS=$(SKEW_LIMIT_NS) \
		$(call spef_env,$(SKEW_SPEF)) $(pnr_command) scripts/clock_skew.tcl 2>&1 | tee $(SKEW_DIR)/skew.log

# Stall fan-out slack
STALL_LIMIT_NS ?= 0.0
STALL_STAGE ?= $(call layout_stage,final cts place)
STALL_DEF ?= $(call stage_def,$(STALL_STAGE))
STALL_SPEF ?= $(call stage_spef,$(STALL_STAGE))
STALL_SDC ?= $(FUNC_SDC)
STALL_DIR ?= $(CHECK_DIR)/stall

stall-check: $(STALL_DEF) $(STALL_SPEF) scripts/stall_fanout.tcl scripts/timing_design.tcl $(STALL_SDC) $(SDC_FILES)
	mkdir -p $(STALL_DIR)
	CHECK_DEF=$(STALL_DEF) CHECK_SDC=$(STALL_SDC) CHECK_CLOCKS=$(call stage_clocks,$(STALL_STAGE)) \
		CHECK_LIMIT_NS=$(STALL_LIMIT_NS) $(call spef_env,$(STALL_SPEF)) \
		$(pnr_command) scripts/stall_fanout.tcl 2>&1 | tee $(STALL_DIR)/stall.log

own_checks := scan-check reset-check-rtl reset-check-netlist skew-check stall-check
$(own_checks): SHELL := /bin/bash
$(own_checks): .SHELLFLAGS := -o pipefail -c

# Refuse the bad inputs
# Each case runs a check on a small fault in a copy, or with a tighter limit, and passes only when the check fails
# for that fault. The arguments are the check with its settings, the case folder, the fault and the expected line.
expect_failure = mkdir -p $(2); \
	if $(MAKE) --no-print-directory $(1) > $(2)/check.log 2>&1; then echo "$(word 1,$(1)) passed $(3)"; exit 1; fi; \
	grep '^FAIL' $(2)/check.log || { echo "$(word 1,$(1)) failed on $(3) without a FAIL line"; exit 1; }; \
	grep -q '$(4)' $(2)/check.log || { echo "$(word 1,$(1)) failed on $(3) for another reason"; exit 1; }; \
	echo "$(word 1,$(1)) refused $(3)"

# Apply a netlist edit to a copy
edit_netlist = mkdir -p $(CHECK_CASES)/$(1); sed -f tests/cases/$(1).sed $(SCAN_NETLIST) > $(CHECK_CASES)/$(1)/rouen_che.v; \
	if cmp -s $(SCAN_NETLIST) $(CHECK_CASES)/$(1)/rouen_che.v; then \
		echo "tests/cases/$(1).sed changed nothing in $(SCAN_NETLIST)"; exit 1; fi

output_cut := $(CHECK_CASES)/scan_output_cut
output_cut_check := scan-check SCAN_NETLIST=$(output_cut)/rouen_che.v SCAN_DIR=$(output_cut)
lockup_reset := $(CHECK_CASES)/scan_lockup_reset
lockup_reset_check := scan-check SCAN_NETLIST=$(lockup_reset)/rouen_che.v SCAN_DIR=$(lockup_reset)

test-scan-check: $(SCAN_NETLIST) tests/cases/scan_output_cut.sed tests/cases/scan_lockup_reset.sed
	$(call edit_netlist,scan_output_cut)
	$(call edit_netlist,scan_lockup_reset)
	@echo "scan check on a netlist whose scan_out[3] is cut from its driver, which must fail"
	@$(call expect_failure,$(output_cut_check),$(output_cut),the cut chain,^error: chain 3: after .* reaches nothing)
	@echo "scan check on a netlist whose lockup latch is held in reset, which must fail"
	@$(call expect_failure,$(lockup_reset_check),$(lockup_reset),the stuck lockup latch,^FAIL scan shift: [1-9])

reset_removed := $(CHECK_CASES)/reset_removed
reset_removed_check := reset-check-rtl RESET_RTL="$(addprefix $(reset_removed)/,$(RTL))" RESET_DIR=$(reset_removed)

test-reset-check:
	@echo "reset check on RTL whose JD port set state has no reset, which must fail"
	rm -rf $(reset_removed)
	mkdir -p $(reset_removed)
	cp -r rtl $(reset_removed)/rtl
	patch -d $(reset_removed) -p1 < tests/cases/reset_removed.patch
	@$(call expect_failure,$(reset_removed_check),$(reset_removed),the missing reset,^FAIL reset: [1-9])

skew_limit := $(CHECK_CASES)/skew_limit
skew_limit_check := skew-check SKEW_LIMIT_NS=0.01 SKEW_DIR=$(skew_limit)

test-skew-check:
	@echo "skew check with a limit of 0.01 ns, which must fail"
	@$(call expect_failure,$(skew_limit_check),$(skew_limit),the limit of 0.01 ns,^FAIL clock skew: over 0.01 ns)

short_period := $(CHECK_CASES)/short_period
short_period_check := stall-check STALL_SDC=tests/cases/short_period.sdc STALL_DIR=$(short_period)

test-stall-check:
	@echo "stall check with the core clock at 2 ns, which must fail"
	@$(call expect_failure,$(short_period_check),$(short_period),the short period,^FAIL stall_fanout slack: [1-4] of 4)

own-checks: scan-check reset-check skew-check stall-check chip-layers-check formal-check

test-own-checks: test-scan-check test-reset-check test-skew-check test-stall-check test-chip-layers-check \
	test-formal-check
	@echo "every own check refused its bad input"

.PHONY: scan-check reset-check reset-check-rtl reset-check-netlist skew-check stall-check
.PHONY: test-scan-check test-reset-check test-skew-check test-stall-check test-own-checks own-checks

# Chip layers left free
# TopMetal2 belongs to the chip, whose grid and fill give its density over the block.
CHIP_LAYERS_GDS ?= $(LAYOUT_DIR)/final/rouen_che.gds

chip-layers-check: $(CHIP_LAYERS_GDS) scripts/check_chip_layers.py
	$(PYTHON_EXE) scripts/check_chip_layers.py --top rouen_che $(CHIP_LAYERS_GDS)

# Refuse the fill script's raw output, which still holds its TopMetal2 fill
test-chip-layers-check: $(LAYOUT_DIR)/final/rouen_che.gds
	@echo "chip-layer check on the raw fill output, which must fail"
	@if $(PYTHON_EXE) scripts/check_chip_layers.py --top rouen_che $(LAYOUT_DIR)/fill/filled.gds \
			> $(LAYOUT_DIR)/fill/chip_layers_bad.log 2>&1; then \
		echo "the check passed TopMetal2 fill"; exit 1; fi
	@grep '^FAIL chip layers' $(LAYOUT_DIR)/fill/chip_layers_bad.log
	@echo "the check refused the TopMetal2 fill"

.PHONY: chip-layers-check test-chip-layers-check

# Scan-enable network report
# Worst shift-mode slack from scan_en and the chain ports at both corners, and the buffer tree from the port.
SCAN_ENABLE_DIR ?= $(CHECK_DIR)/scan_enable

scan-enable-report: $(LAYOUT_DIR)/final/rouen_che.def $(call stage_spef,final) scripts/scan_enable.tcl \
		scripts/timing_design.tcl constraints/shift.sdc $(SDC_FILES)
	mkdir -p $(SCAN_ENABLE_DIR)
	set -o pipefail; CHECK_DEF=$(LAYOUT_DIR)/final/rouen_che.def CHECK_SDC=constraints/shift.sdc CHECK_CLOCKS=propagated \
		$(call spef_env,$(call stage_spef,final)) $(pnr_command) scripts/scan_enable.tcl 2>&1 \
		| tee $(SCAN_ENABLE_DIR)/scan_enable.log

.PHONY: scan-enable-report
