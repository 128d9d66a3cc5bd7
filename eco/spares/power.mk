# Power by operating phase of release 1.3

SPARES_POWER_DIR ?= $(SPARES_DIR)/power
SPARES_POWER_FINAL ?= $(SPARES_DIR)/flow/final
SPARES_POWER_PENDING ?= signoff/pending
SPARES_POWER_RELEASE_12 ?= $(GATING_DIR)/power/power_phases.json

# Run the 1.2 rules on the 1.3 sources and layout
# Every folder and file of the 1.2 rules follows from the variables below, so a make call of their own runs the phase
# and window runs and both toggle checks unchanged. Note that make warns of two rules for the 1.3 sources' stamp,
# since the 1.2 rule then names it too. The later rule, release 1.3's, is the one that would run. The call runs on
# every make, and make then sees whether it changed the window runs.
spares_power = --no-print-directory GATING_SRC=$(SPARES_SRC) GATING_POWER_DIR=$(SPARES_POWER_DIR) \
	GATING_POWER_FINAL=$(SPARES_POWER_FINAL)
spares_power_runs := $(addprefix $(SPARES_POWER_DIR)/,activity/index.tsv toggles.rpt activity/toggles.rpt)

$(SPARES_POWER_DIR)/activity/index.tsv: $(SPARES_SRC)/applied.txt FORCE
	$(MAKE) $(spares_power) $(spares_power_runs)

# Report each window at one corner
# The 1.2 report refuses pins without activity, and the 1.3 layout has outputs on no net, so the report runs inside
# eco/spares/power_report.tcl, which gives those pins no toggles first. That is the only change to the 1.2 steps.
spares_power_env = POWER_DEF=$(SPARES_POWER_FINAL)/rouen_che.def POWER_SDC=$(POWER_SDC) \
	POWER_INDEX=$(SPARES_POWER_DIR)/activity/index.tsv THREADS=$(THREADS)
spares_power_reports := $(SPARES_POWER_DIR)/typ/power.tsv $(SPARES_POWER_DIR)/slow/power.tsv
$(spares_power_reports): SHELL := /bin/bash
$(spares_power_reports): .SHELLFLAGS := -o pipefail -c

$(SPARES_POWER_DIR)/typ/power.tsv: $(SPARES_POWER_DIR)/activity/index.tsv $(POWER_SDC) $(SDC_FILES) \
		eco/spares/power_report.tcl scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(spares_power_env) POWER_CORNER=typ POWER_LIBS='$(POWER_LIBS_TYP)' \
		POWER_SPEF=$(SPARES_POWER_FINAL)/rouen_che_nominal.spef POWER_OUT=$(@D) \
		$(OPENROAD) -exit -no_splash eco/spares/power_report.tcl 2>&1 | tee $(@D)/power.log

$(SPARES_POWER_DIR)/slow/power.tsv: $(SPARES_POWER_DIR)/activity/index.tsv $(POWER_SDC) $(SDC_FILES) \
		eco/spares/power_report.tcl scripts/power_report.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(spares_power_env) POWER_CORNER=slow POWER_LIBS='$(POWER_LIBS_SLOW)' \
		POWER_SPEF=$(SPARES_POWER_FINAL)/rouen_che_slow.spef POWER_OUT=$(@D) \
		$(OPENROAD) -exit -no_splash eco/spares/power_report.tcl 2>&1 | tee $(@D)/power.log

# Tabulate both corners
$(SPARES_POWER_DIR)/power_phases.rpt: $(spares_power_reports) scripts/power_windows.py
	python3 scripts/power_windows.py table --windows $(SPARES_POWER_DIR)/windows.tsv \
		--index $(SPARES_POWER_DIR)/activity/index.tsv --typ $(SPARES_POWER_DIR)/typ/power.tsv \
		--slow $(SPARES_POWER_DIR)/slow/power.tsv --out $@

# Judge the windows beside 1.0, 1.1 and 1.2
# The arguments are the report, the pending list and the table. A window over its budget fails the target unless
# signoff/pending lists it as power_<window>, and the table is then left as .tmp.
spares_power_budget = python3 eco/spares/power_budget.py --report $(1) \
	--release 1.0=$(POWER_DIR)/power_phases.json --release 1.1=$(ECO_POWER_DIR)/power_phases.json \
	--release 1.2=$(SPARES_POWER_RELEASE_12) --pending $(2) --out $(3)

$(SPARES_POWER_DIR)/budget.rpt: $(SPARES_POWER_DIR)/power_phases.rpt eco/spares/power_budget.py \
		scripts/power_budget.py $(SPARES_POWER_PENDING)
	$(call spares_power_budget,$(SPARES_POWER_DIR)/power_phases.json,$(SPARES_POWER_PENDING),$@.tmp)
	mv $@.tmp $@

spares-power-phases: $(SPARES_POWER_DIR)/budget.rpt
	@echo "1.3 power by phase on $(SPARES_POWER_FINAL): $(SPARES_POWER_DIR)/budget.rpt"

spares-toggle-check: $(SPARES_SRC)/applied.txt
	$(MAKE) $(spares_power) $(SPARES_POWER_DIR)/toggles.rpt

# Refuse a window over its budget that the pending list leaves out
# A copy of the 1.3 report raises DRX capture to 5.90 mW at the typical corner, over its budget of 5.81 mW. The check
# must fail on it with the pending list as it is, and pass once a copy of the list names the window.
SPARES_POWER_BUDGET_BAD_DIR := $(SPARES_POWER_DIR)/bad_budget

test-spares-power-budget: eco/spares/power_budget.py scripts/power_budget.py $(SPARES_POWER_PENDING)
	@echo "1.3 power budget check with DRX capture over its budget, which must fail unless listed as pending"
	@test -f $(SPARES_POWER_DIR)/power_phases.json || \
		{ echo "$(SPARES_POWER_DIR)/power_phases.json does not exist: run make spares-power-phases"; exit 1; }
	@rm -rf $(SPARES_POWER_BUDGET_BAD_DIR)
	@mkdir -p $(SPARES_POWER_BUDGET_BAD_DIR)
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
		w = [w for w in r["windows"] if w["name"] == "drx_capture"]; assert len(w) == 1, "no drx_capture window"; \
		w[0]["typ"]["total"] = 5.90; json.dump(r, open(sys.argv[2], "w"))' \
		$(SPARES_POWER_DIR)/power_phases.json $(SPARES_POWER_BUDGET_BAD_DIR)/power_phases.json
	@if $(call spares_power_budget,$(SPARES_POWER_BUDGET_BAD_DIR)/power_phases.json,$(SPARES_POWER_PENDING),\
			$(SPARES_POWER_BUDGET_BAD_DIR)/unlisted.rpt) > $(SPARES_POWER_BUDGET_BAD_DIR)/unlisted.log 2>&1; then \
		echo "the check passed DRX capture over its budget"; exit 1; fi
	@grep '^OVER BUDGET\|^FAIL power budget' $(SPARES_POWER_BUDGET_BAD_DIR)/unlisted.log
	@cp $(SPARES_POWER_PENDING) $(SPARES_POWER_BUDGET_BAD_DIR)/pending
	@echo "power_drx_capture  test input: DRX capture at 5.90 mW" >> $(SPARES_POWER_BUDGET_BAD_DIR)/pending
	@$(call spares_power_budget,$(SPARES_POWER_BUDGET_BAD_DIR)/power_phases.json,\
		$(SPARES_POWER_BUDGET_BAD_DIR)/pending,$(SPARES_POWER_BUDGET_BAD_DIR)/listed.rpt) \
		> $(SPARES_POWER_BUDGET_BAD_DIR)/listed.log 2>&1 || { cat $(SPARES_POWER_BUDGET_BAD_DIR)/listed.log; \
		echo "the check failed a miss that the pending list names"; exit 1; }
	@grep '^OPEN\|^PASS power budget' $(SPARES_POWER_BUDGET_BAD_DIR)/listed.log
	@echo "the check refused the unlisted miss and passed the listed one"

.PHONY: spares-power-phases spares-toggle-check test-spares-power-budget
