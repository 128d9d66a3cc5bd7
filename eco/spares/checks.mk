# Spare cell checks

SPARE_CELLS_DEF ?= $(BUILD)/eco/spares/flow/final/rouen_che.def
SPARE_CELLS_PREVIOUS ?= $(BUILD)/eco/mbist_gating/flow/final/rouen_che.def
SPARE_CELLS_DIR ?= $(BUILD)/eco/spares/checks_work
SPARE_CELLS_CASES := $(SPARE_CELLS_DIR)/cases
SPARES_METAL ?= 0

spare_cells_command = python3 scripts/check_spares.py --previous $(SPARE_CELLS_PREVIOUS) --metal $(SPARES_METAL)

.PHONY: spares-check test-spares-check

# Check the spare clusters, the METAL ties and their budgets
# The layouts are not prerequisites, so that no check remakes a layout stage. A missing layout fails the check.
spares-check: SHELL := /bin/bash
spares-check: .SHELLFLAGS := -o pipefail -c
spares-check: scripts/check_spares.py
	mkdir -p $(SPARE_CELLS_DIR)
	$(spare_cells_command) $(SPARE_CELLS_DEF) 2>&1 | tee $(SPARE_CELLS_DIR)/spares.log

# Refuse the bad inputs
# Each case edits a copy of the routed DEF and passes only when the check fails on the case's own line. The
# arguments are the case, the fault and the expected line.
spare_cells_case = mkdir -p $(SPARE_CELLS_CASES)/$(1); \
	sed -f tests/cases/$(1).sed $(SPARE_CELLS_DEF) > $(SPARE_CELLS_CASES)/$(1)/rouen_che.def || exit 1; \
	if cmp -s $(SPARE_CELLS_DEF) $(SPARE_CELLS_CASES)/$(1)/rouen_che.def; then \
		echo "tests/cases/$(1).sed changed nothing in $(SPARE_CELLS_DEF)"; exit 1; fi; \
	if $(spare_cells_command) $(SPARE_CELLS_CASES)/$(1)/rouen_che.def > $(SPARE_CELLS_CASES)/$(1)/check.log 2>&1; then \
		echo "spare check passed $(2)"; exit 1; fi; \
	grep '^FAIL' $(SPARE_CELLS_CASES)/$(1)/check.log || { \
		echo "spare check failed on $(2) without a FAIL line"; exit 1; }; \
	grep -q '$(3)' $(SPARE_CELLS_CASES)/$(1)/check.log || { \
		echo "spare check failed on $(2) for another reason"; exit 1; }; \
	echo "spare check refused $(2)"

test-spares-check: spares-check tests/cases/spares_cluster_removed.sed tests/cases/spares_input_open.sed \
		tests/cases/spares_tiehi_removed.sed
	@echo "spare check on a layout without cluster 40, which must fail"
	@$(call spare_cells_case,spares_cluster_removed,the removed cluster,^FAIL clusters: count: 87 clusters)
	@echo "spare check on a layout whose spare_41_nand2_0 has input B open, which must fail"
	@$(call spare_cells_case,spares_input_open,the open input,^FAIL ties: spare inputs .*spare_41_nand2_0 B open)
	@echo "spare check on a layout without the tie-high of METAL bit 2, which must fail"
	@$(call spare_cells_case,spares_tiehi_removed,the missing tie-high,^FAIL metal: bit 2: u_high missing)
	@echo "the spare check refused every bad input"
