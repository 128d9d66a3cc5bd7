# Clock gating bench

include tools/gating_bench.mk

GATING_BENCH_DIR ?= $(GATING_DIR)/tb_work
GATING_BENCH_SECONDS ?= 300
GATING_DESIGN := eco/mbist_gating/design.json
GATING_CASES := tests/cases/gating_runs.mem tests/cases/gating_expected.mem
GATING_RTL_NAMES := $(notdir $(shell cat eco/mbist/rtl_files.txt 2>/dev/null))
GATING_CHECK = $(GATING_SRC)/tb/che_gating_check.sv
GATING_SIGNOFF_TB = $(addprefix $(GATING_SRC)/tb/,che_tb_pkg.sv che_port_monitor.sv rouen_che_tb.sv)
GATING_BENCH_TB = $(addprefix $(GATING_SRC)/tb/,che_tb_pkg.sv che_gating_check.sv che_port_monitor.sv rouen_che_tb.sv)

.PHONY: gating-cases-check gating-bench gating-bench-1.1 test-gating-checker

gating-bench gating-bench-1.1 test-gating-checker: SHELL := /bin/bash

# Compare the committed gating cases with the model's
gating-cases-check: model/gen_gating_cases.py model/che_model.py $(GATING_CASES)
	python3 model/gen_gating_cases.py --check

# List a module's registers, the names left of its non-blocking assignments
gating_rtl_registers = sed -n 's/^ *\([a-z_][a-z0-9_]*\)\(\[[^]]*\]\)* *<=.*/\1/p' $(1) | sort -u

# List the registers that the check names in the given lists
gating_check_registers = awk '$(foreach list,$(1),/localparam string $(list) =/ {p = 1} )p {print} p && /;/ {p = 0}' \
	$(GATING_CHECK) | grep -o '"[^"]*"' | tr -d '"' | tr ' ' '\n' | sed '/^$$/d' | sort -u

# Compare a module's registers with those that the check holds or leaves free
# $(1) is the module's file, $(2) the check's lists, $(3) the stem of the list files.
gating_compare_registers = $(call gating_rtl_registers,$(1)) > $(3).rtl && \
	$(call gating_check_registers,$(2)) > $(3).check && \
	{ diff $(3).rtl $(3).check > $(3).diff || \
	  { echo "FAIL gating registers: $(1) and the MG-1 check differ (< RTL only, > check only)"; cat $(3).diff; false; }; }

# Run every sign-off run with the check bound, and judge each log
# $(1) names the release, $(2) is its RTL folder and $(3) its number of unit gates. A run passes with a BENCH PASS
# line and no BENCH FAIL line, the check bound to all seven units and a summary from each of them.
define gating_bench
	@echo "release $(1): registers of the controller and the collars against the MG-1 check"
	@rm -rf $(GATING_BENCH_DIR)/$(1)
	@mkdir -p $(GATING_BENCH_DIR)/$(1)
	@$(call gating_compare_registers,$(2)/che_mbist.sv,MBIST_REGISTERS,$(GATING_BENCH_DIR)/$(1)/mbist)
	@$(call gating_compare_registers,$(2)/che_mbist_collar.sv,COLLAR_REGISTERS COLLAR_FREE,$(GATING_BENCH_DIR)/$(1)/collar)
	@python3 -c "import json; print('\n'.join(json.load(open('$(GATING_DESIGN)'))['bench']['plusargs']))" \
		> $(GATING_BENCH_DIR)/$(1)/runs.txt
	@status=0; run=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); \
		log=$(GATING_BENCH_DIR)/$(1)/run$$run.log; \
		echo "release $(1), run $$run: $$plusargs"; \
		timeout $(GATING_BENCH_SECONDS) $(call gating_bench_sim,$(addprefix $(2)/,$(GATING_RTL_NAMES)) \
			$(GATING_BENCH_TB),$$plusargs) < /dev/null > $$log 2>&1; \
		code=$$?; \
		if [ $$code -ne 0 ]; then problem="the simulator ended with status $$code"; \
		elif ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then problem="the run failed"; \
		elif ! grep -qx 'MG-1 check: 7 units and $(3) unit gates bound' $$log; then \
			problem="the check is not bound to 7 units and $(3) unit gates"; \
		elif [ $$(grep -c '^MG-1 check of .* 0 changes$$' $$log) -ne 7 ]; then problem="a unit's summary is missing"; \
		else problem=""; fi; \
		if [ -n "$$problem" ]; then \
			echo "FAIL gating bench: release $(1), run $$run: $$problem, see $$log"; \
			grep 'BENCH FAIL' $$log | head -5; \
			status=1; \
		fi; \
	done < $(GATING_BENCH_DIR)/$(1)/runs.txt; \
	exit $$status
	@echo "release $(1): every run passed with the MG-1 check on all seven units"
endef

# Run the bench with the check on the 1.2 RTL
gating-bench: $(GATING_SRC)/applied.txt gating-cases-check
	$(call gating_bench,1.2,$(GATING_SRC)/rtl,7)

# Run the same on the 1.1 RTL, whose units are clocked freely
gating-bench-1.1: $(ECO_SRC)/applied.txt $(GATING_SRC)/applied.txt gating-cases-check
	$(call gating_bench,1.1,$(ECO_SRC)/rtl,0)

# Copy the 1.2 RTL into a folder and apply a sed script to one file, which must change the given number of lines
# $(1) is the folder, $(2) the script, $(3) the file's name and $(4) the number of lines.
define gating_bad_copy
	@mkdir -p $(1)
	@cp $(GATING_RTL) $(1)/
	@sed -i -f $(2) $(1)/$(3)
	@test $$(diff $(GATING_SRC)/rtl/$(3) $(1)/$(3) | grep -c '^>') -eq $(4) || \
		{ echo "FAIL: $(2) does not apply to $(3)"; exit 1; }
endef

GATING_BAD_DIR = $(GATING_BENCH_DIR)/bad

# Refuse bad inputs of the check, the register lists, the runs and the cases
test-gating-checker: $(GATING_SRC)/applied.txt $(GATING_CASES) tests/cases/gating_collar_toggle.sed \
		tests/cases/gating_collar_register.sed tests/cases/gating_busy_early.sed
	@rm -rf $(GATING_BAD_DIR)

	@echo "collars clocked while idle, whose compare stage toggles between reads"
	$(call gating_bad_copy,$(GATING_BAD_DIR)/toggle,tests/cases/gating_collar_toggle.sed,che_mbist_collar.sv,2)
	@echo "  without the check, which must pass"
	@$(call gating_bench_sim,$(addprefix $(GATING_BAD_DIR)/toggle/,$(GATING_RTL_NAMES)) $(GATING_SIGNOFF_TB), \
		+test=gating_back_to_back,gating_last_read) < /dev/null > $(GATING_BAD_DIR)/toggle/signoff.log 2>&1
	@grep -qx 'BENCH PASS' $(GATING_BAD_DIR)/toggle/signoff.log && ! grep -q 'BENCH FAIL' $(GATING_BAD_DIR)/toggle/signoff.log || \
		{ echo "FAIL: the bad input is seen without the check, see $(GATING_BAD_DIR)/toggle/signoff.log"; exit 1; }
	@echo "  with the check, which must fail"
	@$(call gating_bench_sim,$(addprefix $(GATING_BAD_DIR)/toggle/,$(GATING_RTL_NAMES)) $(GATING_BENCH_TB), \
		+test=gating_back_to_back) < /dev/null > $(GATING_BAD_DIR)/toggle/check.log 2>&1 || true
	@! grep -qx 'BENCH PASS' $(GATING_BAD_DIR)/toggle/check.log || { echo "FAIL: the check passed the bad input"; exit 1; }
	@grep -m 1 '^BENCH FAIL: MG-1: .*\.polarity_compare went from' $(GATING_BAD_DIR)/toggle/check.log || \
		{ echo "FAIL: the check did not see the register change"; exit 1; }
	@grep -m 1 "^BENCH FAIL: MG-1: .*\.u_test_gate enable is 1 where the unit's enable is 0" \
		$(GATING_BAD_DIR)/toggle/check.log || { echo "FAIL: the check did not see the gate enable"; exit 1; }

	@echo "a collar register that the check does not name, which the register lists must refuse"
	$(call gating_bad_copy,$(GATING_BAD_DIR)/register,tests/cases/gating_collar_register.sed,che_mbist_collar.sv,1)
	@if $(call gating_compare_registers,$(GATING_BAD_DIR)/register/che_mbist_collar.sv,COLLAR_REGISTERS COLLAR_FREE, \
			$(GATING_BAD_DIR)/register/collar) > $(GATING_BAD_DIR)/register/lists.log 2>&1; then \
		echo "FAIL: the register lists passed the new register"; exit 1; fi
	@grep '^< parity_compare$$' $(GATING_BAD_DIR)/register/lists.log

	@echo "gates closed one edge before BUSY falls, which the last-read runs must refuse without the check"
	$(call gating_bad_copy,$(GATING_BAD_DIR)/early,tests/cases/gating_busy_early.sed,che_mbist.sv,1)
	@$(call gating_bench_sim,$(addprefix $(GATING_BAD_DIR)/early/,$(GATING_RTL_NAMES)) $(GATING_SIGNOFF_TB), \
		+test=gating_last_read) < /dev/null > $(GATING_BAD_DIR)/early/signoff.log 2>&1 || true
	@! grep -qx 'BENCH PASS' $(GATING_BAD_DIR)/early/signoff.log || { echo "FAIL: the runs passed the bad input"; exit 1; }
	@grep -m 1 'BENCH FAIL: run 2, .*MBIST_FAIL of SRAM 0' $(GATING_BAD_DIR)/early/signoff.log && \
		grep -m 1 'BENCH FAIL: run 3, .*MBIST_FAIL of SRAM 4' $(GATING_BAD_DIR)/early/signoff.log || \
		{ echo "FAIL: a lost last read went unseen"; exit 1; }

	@echo "a case file that differs from the model, which the case check must refuse"
	@mkdir -p $(GATING_BAD_DIR)/cases
	@cp $(GATING_CASES) $(GATING_BAD_DIR)/cases/
	@sed -i 's/^800651ff$$/800650ff/' $(GATING_BAD_DIR)/cases/gating_expected.mem
	@if python3 model/gen_gating_cases.py --check --folder $(GATING_BAD_DIR)/cases > $(GATING_BAD_DIR)/cases/check.log; \
		then echo "FAIL: the case check passed a changed result"; exit 1; fi
	@grep 'FAIL: .*gating_expected.mem differs' $(GATING_BAD_DIR)/cases/check.log
	@echo "every bad input was refused"
