# Timing with the metal fill of release 1.3

SPARES_FILL_LAYOUT ?= $(SPARES_DIR)/flow
SPARES_FILL_TIMING_DIR ?= $(SPARES_DIR)/fill_timing
spares_fill_layout := $(addprefix $(SPARES_FILL_LAYOUT)/final/rouen_che,.odb .def .gds _unfilled.gds _slow.spef \
	_fast.spef) $(SPARES_FILL_LAYOUT)/final/timing_summary.rpt $(SPARES_FILL_LAYOUT)/route/rouen_che.odb

# Run the 1.0 rules on the 1.3 layout
# Every layout file that the rules read is held old, the SPEF files and the DEF too. Those come from pattern rules,
# and make otherwise walks from them through the held databases into the layout stages behind them, which it would
# then rebuild, since the synthesis script is newer than the 1.0 to 1.2 netlists.
spares_fill_hold_old := $(addprefix -o ,$(spares_fill_layout))
spares_fill_timing = --no-print-directory LAYOUT_DIR=$(SPARES_FILL_LAYOUT) FILL_TIMING_DIR=$(SPARES_FILL_TIMING_DIR) \
	$(spares_fill_hold_old)

# Note the layout's files
# The held files never make the results out of date, so the folder is emptied whenever their sizes or times change.
spares-fill-timing:
	@echo "1.3 timing with the metal fill on $(SPARES_FILL_LAYOUT) into $(SPARES_FILL_TIMING_DIR)"
	@missing=$$(for file in $(spares_fill_layout); do test -f $$file || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "FAIL fill timing: no layout file" $$missing; exit 1; fi
	@mkdir -p $(SPARES_FILL_TIMING_DIR)
	@stat -c '%n %s %Y' $(spares_fill_layout) > $(SPARES_FILL_TIMING_DIR)/layout.new
	@if ! cmp -s $(SPARES_FILL_TIMING_DIR)/layout.new $(SPARES_FILL_TIMING_DIR)/layout.txt; then \
		echo "the layout's files changed, so the earlier results are removed"; \
		find $(SPARES_FILL_TIMING_DIR) -mindepth 1 ! -name layout.new -delete; fi
	@mv $(SPARES_FILL_TIMING_DIR)/layout.new $(SPARES_FILL_TIMING_DIR)/layout.txt
	$(MAKE) $(spares_fill_timing) fill-timing
	python3 eco/spares/fill_table.py --report $(SPARES_FILL_TIMING_DIR)/fill_timing.rpt \
		--out $(SPARES_FILL_TIMING_DIR)/fill_table.rpt

# Refuse a report that lacks a slack
SPARES_FILL_BAD_DIR := $(SPARES_FILL_TIMING_DIR)/bad_report

test-spares-fill-table: eco/spares/fill_table.py
	@echo "fill timing table on a report without shift hold at the fast corner with fill, which must fail"
	@test -f $(SPARES_FILL_TIMING_DIR)/fill_timing.rpt || \
		{ echo "$(SPARES_FILL_TIMING_DIR)/fill_timing.rpt does not exist: run make spares-fill-timing"; exit 1; }
	@rm -rf $(SPARES_FILL_BAD_DIR)
	@mkdir -p $(SPARES_FILL_BAD_DIR)
	@grep -v '^shift filled slack fast  hold' $(SPARES_FILL_TIMING_DIR)/fill_timing.rpt \
		> $(SPARES_FILL_BAD_DIR)/fill_timing.rpt
	@if cmp -s $(SPARES_FILL_TIMING_DIR)/fill_timing.rpt $(SPARES_FILL_BAD_DIR)/fill_timing.rpt; then \
		echo "the edit removed no line"; exit 1; fi
	@if python3 eco/spares/fill_table.py --report $(SPARES_FILL_BAD_DIR)/fill_timing.rpt \
			--out $(SPARES_FILL_BAD_DIR)/fill_table.rpt > $(SPARES_FILL_BAD_DIR)/table.log 2>&1; then \
		echo "the table passed a report without a slack"; exit 1; fi
	@grep '^FAIL fill timing' $(SPARES_FILL_BAD_DIR)/table.log
	@echo "the table refused the report without a slack"

.PHONY: spares-fill-timing test-spares-fill-table
