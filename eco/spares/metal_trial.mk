# Metal-only trial on release 1.3

SPARES_TRIAL_DIR ?= $(SPARES_DIR)/metal_trial
SPARES_TRIAL_START ?= $(SPARES_DIR)/flow/final/rouen_che.def
SPARES_TRIAL_FROM ?= u_revision.g_metal[0].u_metal_tie.u_low/L_LO
SPARES_TRIAL_TO ?= u_revision.g_metal[0].u_metal_tie.u_high/L_HI
SPARES_TRIAL_CONFIG := signoff/rouen_che_spares_metal_trial.toml

# Move the net, check the window around it and compare the layout with its start
# The arguments are the DEF, the two pins, the changed DEF and the report.
spares_trial_move = python3 eco/spares/metal_trial.py --def $(1) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	--from '$(2)' --to '$(3)' --out $(4) --report $(5)
# The arguments are the DEF, the window file and the marker list.
spares_trial_drc = DRC_DEF=$(strip $(1)) DRC_BOX="$$(cat $(strip $(2)))" DRC_OUT=$(strip $(3)) \
	$(pnr_command) eco/spares/metal_trial_drc.tcl
spares_trial_markers = sed -n 's/^drc: \([0-9]*\) markers in the window.*/\1/p' $(1)

spares-metal-trial spares-metal-trial-check test-spares-metal-trial: SHELL := /bin/bash
spares-metal-trial spares-metal-trial-check test-spares-metal-trial: .SHELLFLAGS := -o pipefail -c

# Check the changed layout
# The router's check runs on the start and on the trial in the same window. The trial may add no marker there.
define spares_trial_check
	sed -n 's/^window: //p' $(SPARES_TRIAL_DIR)/change.rpt > $(SPARES_TRIAL_DIR)/window.txt
	test -s $(SPARES_TRIAL_DIR)/window.txt
	$(call spares_trial_drc,$(SPARES_TRIAL_START),$(SPARES_TRIAL_DIR)/window.txt,$(SPARES_TRIAL_DIR)/start_drc.rpt) \
		2>&1 | tee $(SPARES_TRIAL_DIR)/start_drc.log
	$(call spares_trial_drc,$(SPARES_TRIAL_DIR)/rouen_che.def,$(SPARES_TRIAL_DIR)/window.txt,\
		$(SPARES_TRIAL_DIR)/trial_drc.rpt) 2>&1 | tee $(SPARES_TRIAL_DIR)/trial_drc.log
	@before=$$($(call spares_trial_markers,$(SPARES_TRIAL_DIR)/start_drc.log)); \
	after=$$($(call spares_trial_markers,$(SPARES_TRIAL_DIR)/trial_drc.log)); \
	if [ -z "$$before" ] || [ -z "$$after" ]; then echo "FAIL metal trial: the router's check gave no count"; exit 1; fi; \
	if [ "$$after" -gt "$$before" ]; then \
		echo "FAIL metal trial: $$after router markers in the window, $$before before the change"; exit 1; fi; \
	echo "PASS metal trial routing: $$after router markers in the window, $$before before the change" \
		| tee $(SPARES_TRIAL_DIR)/drc.txt
	signoff run $(SPARES_TRIAL_CONFIG) --only frozen -j 2 -D trial=$(SPARES_TRIAL_DIR) -D start=$(SPARES_TRIAL_START) \
		--out $(SPARES_TRIAL_DIR)/signoff 2>&1 | tee $(SPARES_TRIAL_DIR)/signoff.log
	grep -q '^PASS  *frozen' $(SPARES_TRIAL_DIR)/signoff.log
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		names = ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"); \
		missing = [name for name in names if name not in figures]; assert not missing, f"no figure {missing}"; \
		print("metal trial figures: " + ", ".join(f"{name} {figures[name]}" for name in names))' \
		$(SPARES_TRIAL_DIR)/signoff/report.json | tee $(SPARES_TRIAL_DIR)/figures.txt
endef

# Move the net in a copy of the routed DEF
spares-metal-trial: eco/spares/metal_trial.py eco/spares/metal_trial_drc.tcl $(SPARES_TRIAL_CONFIG)
	@test -f $(SPARES_TRIAL_START) || { echo "FAIL metal trial: $(SPARES_TRIAL_START) does not exist"; exit 1; }
	rm -rf $(SPARES_TRIAL_DIR)
	mkdir -p $(SPARES_TRIAL_DIR)
	$(call spares_trial_move,$(SPARES_TRIAL_START),$(SPARES_TRIAL_FROM),$(SPARES_TRIAL_TO),\
		$(SPARES_TRIAL_DIR)/rouen_che.def,$(SPARES_TRIAL_DIR)/change.rpt) 2>&1 | tee $(SPARES_TRIAL_DIR)/change.log
	$(spares_trial_check)

spares-metal-trial-check: eco/spares/metal_trial_drc.tcl $(SPARES_TRIAL_CONFIG)
	$(spares_trial_check)

# Refuse a move onto a routed pin and a wire that shorts to another net
# The first bad input moves the net onto the other pin of a different bit, whose net is routed, which the move must
# refuse. The second adds to the trial's net a Metal2 wire along the nearest other net's Metal2 shape, and the
# router's check must then count more markers than before the change.
SPARES_TRIAL_BAD_TO ?= u_revision.g_metal[1].u_metal_tie.u_low/L_LO
SPARES_TRIAL_BAD_DIR := $(SPARES_TRIAL_DIR)/bad_inputs

test-spares-metal-trial: eco/spares/metal_trial.py eco/spares/metal_trial_drc.tcl
	@echo "metal trial onto the routed pin $(SPARES_TRIAL_BAD_TO), which must fail"
	@test -f $(SPARES_TRIAL_DIR)/rouen_che.def || { echo "run make spares-metal-trial first"; exit 1; }
	@rm -rf $(SPARES_TRIAL_BAD_DIR)
	@mkdir -p $(SPARES_TRIAL_BAD_DIR)
	@if $(call spares_trial_move,$(SPARES_TRIAL_START),$(SPARES_TRIAL_FROM),$(SPARES_TRIAL_BAD_TO),\
			$(SPARES_TRIAL_BAD_DIR)/routed_pin.def,$(SPARES_TRIAL_BAD_DIR)/routed_pin.rpt) \
			> $(SPARES_TRIAL_BAD_DIR)/routed_pin.log 2>&1; then \
		echo "the move passed a routed target pin"; exit 1; fi
	@grep '^FAIL metal trial' $(SPARES_TRIAL_BAD_DIR)/routed_pin.log
	@echo "metal trial with a wire on the nearest other net's Metal2, which the router's check must fail"
	@python3 -c 'import re, sys; report = open(sys.argv[1]).read(); \
		near = re.search(r"^nearest other shape on Metal2: .*, (\S+ \S+), rectangle (-?\d+) (-?\d+) (-?\d+) (-?\d+)$$", \
			report, re.M); assert near, "no Metal2 neighbour in " + sys.argv[1]; \
		x1, y1, x2, y2 = (int(value) for value in near.groups()[1:]); \
		wire = f"NEW Metal2 ( {(x1 + x2) // 2} {y1 + 100} ) ( * {max(y2 - 100, y1 + 500)} )" if y2 - y1 >= x2 - x1 \
			else f"NEW Metal2 ( {x1 + 100} {(y1 + y2) // 2} ) ( {max(x2 - 100, x1 + 500)} * )"; \
		added = re.search(r"^def: (.*)$$", report, re.M).group(1); \
		text = open(sys.argv[2]).read(); assert text.count(added) == 1, "the new route is not in " + sys.argv[2]; \
		indent = re.search(r"\n(\s*)" + re.escape(added), text).group(1); \
		open(sys.argv[3], "w").write(text.replace(added, added + "\n" + indent + wire)); \
		print("added", wire, "along", near.group(1))' \
		$(SPARES_TRIAL_DIR)/change.rpt $(SPARES_TRIAL_DIR)/rouen_che.def $(SPARES_TRIAL_BAD_DIR)/shorted.def
	@$(call spares_trial_drc,$(SPARES_TRIAL_BAD_DIR)/shorted.def,$(SPARES_TRIAL_DIR)/window.txt,\
		$(SPARES_TRIAL_BAD_DIR)/shorted_drc.rpt) > $(SPARES_TRIAL_BAD_DIR)/shorted_drc.log 2>&1
	@before=$$($(call spares_trial_markers,$(SPARES_TRIAL_DIR)/start_drc.log)); \
	after=$$($(call spares_trial_markers,$(SPARES_TRIAL_BAD_DIR)/shorted_drc.log)); \
	echo "the router's check found $$after markers with the added wire, $$before before the change"; \
	if [ -z "$$after" ] || [ "$$after" -le "$$before" ]; then exit 1; fi
	@grep -m 2 -A 2 '^violation type' $(SPARES_TRIAL_BAD_DIR)/shorted_drc.rpt
	@echo "the trial refused the routed pin and the added wire"

.PHONY: spares-metal-trial spares-metal-trial-check test-spares-metal-trial
