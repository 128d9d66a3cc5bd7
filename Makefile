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

# The function checks of the five releases and their layouts run side by side
# The layouts come first, since the chain from synthesis to the 1.3.1 layout,
# with the 1.3 layout's metal fill in it, is the longest step.
ci-functions: model-check function-check mbist-function-check gating-function-check gating-cases-check \
		gating-bench gating-bench-1.1 test-gating-checker spares-function-check spares-bench tc-new-function-check

ci-layouts: tc-new-equivalence test-tc-new-wiring spares-equivalence place check-floorplan test-floorplan-check \
		equivalence early-check bist-clock-check test-bist-clock-check eco-equivalence gating-bist-clock-check \
		gating-latency test-gating-latency-check gating-equivalence

# Checks that read the layouts without remaking them, then their bad inputs
ci-layout-checks: gating-toggle-check spares-check spares-metal-bench tc-new-spares-check tc-new-scan-check \
		tc-new-floorplan-check

ci-bad-inputs: test-gating-toggle-check test-spares-check test-spares-bench test-tc-new-checks

ci:
	$(MAKE) eco-src gating-src spares-src tc-new-src
	$(MAKE) -j8 ci-layouts ci-functions
	$(MAKE) -j4 ci-layout-checks
	$(MAKE) -j4 ci-bad-inputs
	@echo "ci: every step passed"

.PHONY: model-check function-check early-check mbist-function-check gating-function-check spares-function-check
.PHONY: tc-new-function-check ci-layout-checks ci-bad-inputs
.PHONY: ci-functions ci-layouts
