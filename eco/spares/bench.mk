# Revision register benches

include tools/spares_bench.mk

SPARES_BENCH_DIR ?= $(SPARES_DIR)/tb_work
SPARES_BENCH_SECONDS ?= 900
SPARES_DESIGN := eco/spares/design.json
SPARES_CASES := tests/cases/revision_expected.mem
SPARES_BENCH_TB = $(addprefix $(SPARES_SRC)/tb/,che_tb_pkg.sv che_port_monitor.sv rouen_che_tb.sv)
SPARES_BENCH_INPUTS = $(SPARES_SRC)/applied.txt $(SPARES_CASES) tools/spares_bench.mk
SPARES_BENCH_TEST := +test=revision +review=SP-5

# Netlist of the metal-swap bench
# The routed netlist by default. The synthesized one has the same tie cells, so it can stand in until the layout is
# routed. The bench reads it and never builds it.
SPARES_SWAP_NETLIST ?= $(SPARES_DIR)/flow/final/rouen_che.v
SPARES_SWAP_DIR = $(SPARES_BENCH_DIR)/metal_swap

.PHONY: spares-cases-check spares-design-check spares-bench spares-metal-bench test-spares-bench

spares-design-check spares-bench spares-metal-bench test-spares-bench: SHELL := /bin/bash
spares-design-check spares-bench spares-metal-bench test-spares-bench: .SHELLFLAGS := -o pipefail -c

# Compare the committed revision case with the model's
spares-cases-check: model/gen_revision_cases.py model/che_model.py $(SPARES_CASES)
	python3 model/gen_revision_cases.py --check

# Check that the sign-off runs of the revision test expect a METAL value
# $(1) is the value, $(2) the file that lists the runs.
spares_design_check = python3 -c "import json; print('\n'.join(json.load(open('$(SPARES_DESIGN)'))['bench']['plusargs']))" \
		| grep -E -- '\+test=([^ ]*,)?revision(,| |$$)' > $(2) || \
		{ echo "FAIL spares design: no sign-off run in $(SPARES_DESIGN) runs the revision test"; exit 1; }; \
	if grep -v -E -- "(^| )\+revision_metal=$(1)( |$$)" $(2); then \
		echo "FAIL spares design: the sign-off run above does not expect METAL $(1)"; exit 1; fi; \
	echo "sign-off runs of the revision test that expect METAL $(1): $$(wc -l < $(2))"

spares-design-check: $(SPARES_DESIGN)
	@$(call spares_design_check,$(SPARES_METAL),$(SPARES_BENCH_DIR)/design_runs.txt)

spares-design-check: | $(SPARES_BENCH_DIR)

$(SPARES_BENCH_DIR) $(SPARES_SWAP_DIR):
	mkdir -p $@

# REVISION word of a METAL value, from the model
spares_word = python3 -c "import sys; sys.path.insert(0, 'model'); import che_model; \
	print('%08x' % che_model.revision_word($(1)))"

# Run the revision test
# $(1) is the design's files, $(2) the plusargs after the test's, $(3) the log. The run's exit status goes to the
# shell variable code.
spares_run = echo "  run $(SPARES_BENCH_TEST) $(2), log $(3)"; \
	timeout $(SPARES_BENCH_SECONDS) $(call spares_bench_sim,$(1) $(SPARES_BENCH_TB),$(SPARES_BENCH_TEST) $(2)) \
		< /dev/null > $(3) 2>&1; \
	code=$$?

# Judge a run that must pass and read the model's word for METAL $(2) after power-on reset
# $(1) is the log, $(3) what the message names.
spares_expect_pass = word=$$($(call spares_word,$(2))) || { echo "FAIL $(3): the model gives no word for METAL $(2)"; exit 1; }; \
	if [ $$code -ne 0 ]; then problem="the simulator ended with status $$code"; \
	elif ! grep -qx 'BENCH PASS' $(1) || grep -q 'BENCH FAIL' $(1); then problem="the run failed"; \
	elif ! grep -q "after power-on reset: REVISION read 0x$$word$$" $(1); then \
		problem="no read of 0x$$word after power-on reset"; \
	else problem=""; fi; \
	if [ -n "$$problem" ]; then \
		echo "FAIL $(3): $$problem, see $(1)"; grep 'BENCH FAIL' $(1) | head -5; exit 1; fi; \
	echo "  passed, REVISION read 0x$$word"

# Judge a run that must fail on a message
# $(1) is the log, $(2) a pattern of the expected BENCH FAIL line, $(3) what the message names.
spares_expect_fail = \
	if [ $$code -ne 0 ]; then problem="the simulator ended with status $$code"; \
	elif grep -qx 'BENCH PASS' $(1) || ! grep -q 'BENCH FAIL' $(1); then problem="the run passed"; \
	elif ! grep -m 1 -- "BENCH FAIL: $(2)" $(1); then problem="the run failed for another reason"; \
	else problem=""; fi; \
	if [ -n "$$problem" ]; then \
		echo "FAIL $(3): $$problem, see $(1)"; grep 'BENCH FAIL' $(1) | head -5; exit 1; fi; \
	echo "  failed as it must"

# Run the revision test on the 1.3 RTL, expecting METAL $(SPARES_METAL)
spares-bench: $(SPARES_BENCH_INPUTS) spares-cases-check spares-design-check | $(SPARES_BENCH_DIR)
	@echo "release 1.3 RTL: revision test, METAL $(SPARES_METAL) expected"
	@$(call spares_run,$(SPARES_RTL),+revision_metal=$(SPARES_METAL),$(SPARES_BENCH_DIR)/rtl.log); \
		$(call spares_expect_pass,$(SPARES_BENCH_DIR)/rtl.log,$(SPARES_METAL),spares bench)
	@echo "spares bench: the revision test passed on the 1.3 RTL"

# Move METAL bit 0 to its tie-high in a copy of the netlist, and run the revision test on it
# The netlist as built must pass with METAL $(SPARES_METAL). The copy, told to expect METAL $(SPARES_METAL) plus one,
# must pass, and told to expect $(SPARES_METAL) it must fail on the REVISION word, so a bench that passes either way
# is refused.
spares-metal-bench: $(SPARES_BENCH_INPUTS) eco/spares/metal_swap.py spares-cases-check | $(SPARES_SWAP_DIR)
	@test -f $(SPARES_SWAP_NETLIST) || { echo "FAIL spares metal bench: no netlist $(SPARES_SWAP_NETLIST)"; exit 1; }
	@rm -f $(SPARES_SWAP_DIR)/*.log $(SPARES_SWAP_DIR)/rouen_che.v
	@echo "netlist as built told to expect METAL $(SPARES_METAL)"
	@$(call spares_run,$(SPARES_SWAP_NETLIST),+revision_metal=$(SPARES_METAL),$(SPARES_SWAP_DIR)/built.log); \
		$(call spares_expect_pass,$(SPARES_SWAP_DIR)/built.log,$(SPARES_METAL),spares metal bench)
	@echo "metal swap of $(SPARES_SWAP_NETLIST)"
	@python3 eco/spares/metal_swap.py $(SPARES_SWAP_NETLIST) $(SPARES_SWAP_DIR)/rouen_che.v --bit 0
	@swapped=$$(( $(SPARES_METAL) | 1 )); \
	if [ $$swapped -eq $(SPARES_METAL) ]; then \
		echo "FAIL spares metal bench: METAL $(SPARES_METAL) has bit 0 set already"; exit 1; fi; \
	echo "swapped netlist told to expect METAL $$swapped"; \
	$(call spares_run,$(SPARES_SWAP_DIR)/rouen_che.v,+revision_metal=$$swapped,$(SPARES_SWAP_DIR)/metal_$$swapped.log); \
	$(call spares_expect_pass,$(SPARES_SWAP_DIR)/metal_$$swapped.log,$$swapped,spares metal bench); \
	echo "swapped netlist told to expect METAL $(SPARES_METAL)"; \
	old=$$($(call spares_word,$(SPARES_METAL))) || exit 1; \
	$(call spares_run,$(SPARES_SWAP_DIR)/rouen_che.v,+revision_metal=$(SPARES_METAL),$(SPARES_SWAP_DIR)/metal_$(SPARES_METAL).log); \
	$(call spares_expect_fail,$(SPARES_SWAP_DIR)/metal_$(SPARES_METAL).log,.*REVISION read 0x$$word$(COMMA) expected 0x$$old,spares metal bench)
	@echo "spares metal bench: the swapped copy of $(SPARES_SWAP_NETLIST) reads METAL $$(( $(SPARES_METAL) | 1 )) and" \
		"passes, and fails when told METAL $(SPARES_METAL)"

COMMA := ,

# Refuse bad inputs of the revision benches
SPARES_BAD_DIR = $(SPARES_BENCH_DIR)/bad

test-spares-bench: $(SPARES_BENCH_INPUTS) eco/spares/metal_swap.py spares-cases-check
	@rm -rf $(SPARES_BAD_DIR)
	@mkdir -p $(SPARES_BAD_DIR)

	@echo "the 1.3 RTL told to expect another METAL, which the revision test must refuse"
	@wrong=$$(( $(SPARES_METAL) ^ 1 )); \
	expected=$$($(call spares_word,$$wrong)) && word=$$($(call spares_word,$(SPARES_METAL))) || exit 1; \
	$(call spares_run,$(SPARES_RTL),+revision_metal=$$wrong,$(SPARES_BAD_DIR)/wrong_metal.log); \
	$(call spares_expect_fail,$(SPARES_BAD_DIR)/wrong_metal.log,.*REVISION read 0x$$word$(COMMA) expected 0x$$expected,wrong METAL)

	@echo "a run without +revision_metal, which must fail and not take a default"
	@$(call spares_run,$(SPARES_RTL),,$(SPARES_BAD_DIR)/no_metal.log); \
	$(call spares_expect_fail,$(SPARES_BAD_DIR)/no_metal.log,no +revision_metal= given,no METAL)

	@echo "a METAL value that is not a number, which must fail"
	@$(call spares_run,$(SPARES_RTL),+revision_metal=1x,$(SPARES_BAD_DIR)/bad_metal.log); \
	$(call spares_expect_fail,$(SPARES_BAD_DIR)/bad_metal.log,+revision_metal=1x is not a METAL value,bad METAL)

	@echo "a case file that differs from the model, which the case check must refuse"
	@cp $(SPARES_CASES) $(SPARES_BAD_DIR)/
	@sed -i 's/^00001301$$/00001311/' $(SPARES_BAD_DIR)/$(notdir $(SPARES_CASES))
	@! cmp -s $(SPARES_CASES) $(SPARES_BAD_DIR)/$(notdir $(SPARES_CASES)) || \
		{ echo "FAIL: the case file was not changed"; exit 1; }
	@if python3 model/gen_revision_cases.py --check --folder $(SPARES_BAD_DIR) > $(SPARES_BAD_DIR)/cases.log; \
		then echo "FAIL: the case check passed a changed word"; exit 1; fi
	@grep 'FAIL: .*revision_expected.mem differs' $(SPARES_BAD_DIR)/cases.log

	@echo "sign-off runs that expect another METAL, which the design check must refuse"
	@wrong=$$(( $(SPARES_METAL) ^ 1 )); \
	if ( $(call spares_design_check,$$wrong,$(SPARES_BAD_DIR)/design_runs.txt) ) \
		> $(SPARES_BAD_DIR)/design.log 2>&1; then echo "FAIL: the design check passed another METAL"; exit 1; fi
	@grep 'FAIL spares design: ' $(SPARES_BAD_DIR)/design.log

	@echo "a netlist whose bit 0 is on its tie-high already, which the metal swap must refuse"
	@test -f $(SPARES_SWAP_NETLIST) || { echo "FAIL: no netlist $(SPARES_SWAP_NETLIST)"; exit 1; }
	@python3 eco/spares/metal_swap.py $(SPARES_SWAP_NETLIST) $(SPARES_BAD_DIR)/swapped.v --bit 0 > /dev/null
	@if python3 eco/spares/metal_swap.py $(SPARES_BAD_DIR)/swapped.v $(SPARES_BAD_DIR)/twice.v --bit 0 \
		> $(SPARES_BAD_DIR)/swap.log; then echo "FAIL: the metal swap moved a net twice"; exit 1; fi
	@grep 'FAIL: .*u_low drives no net' $(SPARES_BAD_DIR)/swap.log
	@echo "every bad input was refused"
