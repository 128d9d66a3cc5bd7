# Overdue set bench on the 1.3.1 RTL

include tools/overdue_bench.mk

# Run the overdue set test on the 1.3.1 RTL, where it must fail, and on 1.4
# The 1.3.1 tree takes the 1.4 bench patch alone. Each case must fail where
# S5 presents the late set.
OVERDUE_BAD_DIR = $(OVERDUE_DIR)/bad_bench
OVERDUE_BENCH_TEST := +test=overdue_sets +review=DR-10

test-overdue-bench: SHELL := /bin/bash
test-overdue-bench: $(OVERDUE_SRC)/applied.txt $(TC_NEW_SRC)/applied.txt tools/overdue_bench.mk
	@rm -rf $(OVERDUE_BAD_DIR)
	@mkdir -p $(OVERDUE_BAD_DIR)/src
	@cp -r $(TC_NEW_SRC)/rtl $(TC_NEW_SRC)/tb $(OVERDUE_BAD_DIR)/src/
	@patch -d $(OVERDUE_BAD_DIR)/src -p1 --forward --no-backup-if-mismatch -s < eco/overdue_set/tb.patch
	@echo "overdue set test on the 1.3.1 RTL, which must fail"
	@$(call overdue_bench_sim,$(OVERDUE_BAD_DIR)/src,$(OVERDUE_BENCH_TEST)) < /dev/null > $(OVERDUE_BAD_DIR)/rtl_1_3_1.log 2>&1; \
	for case in "JD prompt" "JD holding the set of S0"; do \
		grep -F "BENCH FAIL: $$case, S5: a set was presented at the strobe" $(OVERDUE_BAD_DIR)/rtl_1_3_1.log || \
			{ echo "FAIL overdue bench: case $$case passed the 1.3.1 RTL"; exit 1; }; \
	done
	@echo "overdue set test on the 1.4 RTL, which must pass"
	@$(call overdue_bench_sim,$(OVERDUE_SRC),$(OVERDUE_BENCH_TEST)) < /dev/null > $(OVERDUE_BAD_DIR)/rtl_1_4.log 2>&1; \
	if grep 'BENCH FAIL' $(OVERDUE_BAD_DIR)/rtl_1_4.log || ! grep -q '^BENCH PASS' $(OVERDUE_BAD_DIR)/rtl_1_4.log; then \
		echo "FAIL overdue bench: the 1.4 RTL did not pass, log $(OVERDUE_BAD_DIR)/rtl_1_4.log"; exit 1; fi
	@echo "overdue bench: fails on 1.3.1 in both cases, passes on 1.4"

.PHONY: test-overdue-bench
