# Rouen-CHE build

BUILD ?= build
LANES ?= 8
THREADS ?= 4

# Locate the kit, the flow platform and the sign-off command
# Each falls back to its install folder on the build machine, so that a run
# from a bare environment finds it. Set them in the environment or on make's
# command line where they lie elsewhere. The constraints read SIGNOFF_HOME
# for the sign-off command's budget helper.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
export PDK_ROOT FLOW_HOME SIGNOFF_HOME

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all synth place signoff ci clean

all: place

include tools/tools.mk
include flow/stages.mk
include flow/checks.mk
include flow/power.mk
include flow/retiming.mk
include flow/pictures.mk
include flow/fill_timing.mk
include flow/formal.mk
include eco/mbist/eco.mk
include eco/mbist/power.mk
include eco/mbist_gating/eco.mk
include eco/mbist_gating/bench.mk
include eco/mbist_gating/power.mk
include eco/spares/eco.mk
include eco/spares/bench.mk
include eco/spares/checks.mk
include eco/spares/power.mk
include eco/spares/fill_timing.mk
include eco/spares/metal_trial.mk
include eco/tc_new/eco.mk
include eco/tc_new/checks.mk
include eco/overdue_set/eco.mk
include eco/overdue_set/bench.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# Continuous integration
SIGNOFF := signoff run signoff/rouen_che.toml -j $(THREADS)

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early-check: place
	$(SIGNOFF) --early $(BUILD)/flow/place/rouen_che.def --out $(BUILD)/signoff/early

# The memory-test ECO's sources, bench and test clock check
SIGNOFF_MBIST := signoff run signoff/rouen_che_mbist.toml -j $(THREADS)

mbist-function-check: eco-src
	$(SIGNOFF_MBIST) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mbist_function

# The clock gating ECO's sources, bench and layout checks
SIGNOFF_GATING := signoff run signoff/rouen_che_mbist_gating.toml -j $(THREADS)

gating-function-check: gating-src
	$(SIGNOFF_GATING) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/gating_function

# The spare cells and REVISION ECO's sources and bench
SIGNOFF_SPARES := signoff run signoff/rouen_che_spares.toml -j $(THREADS)

spares-function-check: spares-src
	$(SIGNOFF_SPARES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/spares_function

# The TC_NEW ECO's sources and bench
SIGNOFF_TC_NEW := signoff run signoff/rouen_che_tc_new.toml -j $(THREADS)

tc-new-function-check: tc-new-src
	$(SIGNOFF_TC_NEW) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tc_new_function

# The release 1.4 sources, bench and layout checks
SIGNOFF_OVERDUE := signoff run signoff/rouen_che_overdue_set.toml -j $(THREADS)

overdue-function-check: overdue-src
	$(SIGNOFF_OVERDUE) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/overdue_function

# The function checks and the layouts run side by side
# The chain from synthesis to the 1.4 layout, with the 1.3 layout's metal
# fill in it, is the longest step, so the layouts come first. Releases 1.0 to
# 1.3.1 are built as the ECO's start; their own sign-offs and checks run at
# the commit that the README names.
ci-functions: model-check overdue-function-check test-overdue-bench

ci-layouts: overdue-layout overdue-equivalence place check-floorplan test-floorplan-check equivalence early-check

# Checks that read the 1.4 layout without remaking it
ci-layout-checks: overdue-bist-clock-check overdue-scan-check overdue-floorplan-check overdue-spares-check

ci:
	$(MAKE) overdue-src
	$(MAKE) -j8 ci-layouts ci-functions
	$(MAKE) -j4 ci-layout-checks
	@echo "ci: every step passed"

.PHONY: model-check function-check early-check mbist-function-check gating-function-check spares-function-check
.PHONY: tc-new-function-check overdue-function-check ci-layout-checks ci-functions ci-layouts
