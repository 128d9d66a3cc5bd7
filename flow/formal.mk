# Formal proofs

FORMAL_DIR ?= $(CHECK_DIR)/formal
FORMAL_RTL ?= rtl
formal_log = $(FORMAL_DIR)/buffer_search.log

# Buffer search of the sequencer
# Capture, sequencer and JD port run with free inputs. Whenever the engine
# waits in live operation with a full buffer, the buffer read next must be
# full, so the later steps of the search never decide.
formal-check: tests/formal/buffer_search.sby tests/formal/che_search_check.sv tests/formal/che_search_order.sv
	mkdir -p $(FORMAL_DIR)
	FORMAL_RTL=$(FORMAL_RTL) sby -f -d $(FORMAL_DIR)/buffer_search tests/formal/buffer_search.sby 2>&1 | tee $(formal_log)
	@if grep -q 'DONE (PASS' $(formal_log); then echo "PASS buffer search"; \
	elif grep -q 'DONE (FAIL' $(formal_log); then \
		echo "FAIL buffer search: counterexample in $(FORMAL_DIR)/buffer_search/engine_0/trace.vcd"; exit 1; \
	else echo "FAIL buffer search: the proof did not finish, see $(formal_log)"; exit 1; fi

# Refuse a live entry that restarts capture one buffer ahead
clear_ahead := $(CHECK_CASES)/clear_ahead

test-formal-check:
	@echo "buffer search proof on RTL whose live entry skips a buffer, which must fail"
	rm -rf $(clear_ahead)
	mkdir -p $(clear_ahead)
	cp -r rtl $(clear_ahead)/rtl
	patch -d $(clear_ahead) -p1 < tests/formal/clear_ahead.patch
	@$(call expect_failure,formal-check FORMAL_RTL=$(clear_ahead)/rtl FORMAL_DIR=$(clear_ahead),$(clear_ahead),the skipped buffer,^FAIL buffer search: counterexample)

.PHONY: formal-check test-formal-check
