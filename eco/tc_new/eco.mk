# TC_NEW flag and METAL 1 by metal-only ECO

TC_NEW_DIR ?= $(BUILD)/eco/tc_new
TC_NEW_SRC := $(TC_NEW_DIR)/src
TC_NEW_PATCHES := $(SPARES_PATCHES) eco/tc_new/rtl.patch $(wildcard eco/tc_new/tb.patch)
TC_NEW_RTL = $(addprefix $(TC_NEW_SRC)/,$(shell cat eco/tc_new/rtl_files.txt 2>/dev/null))

# METAL field of REVISION in release 1.3.1
TC_NEW_METAL := 1

.PHONY: tc-new-src tc-new-synth

# Apply the 1.1 to 1.3.1 patches to a copy of the 1.0 sources
tc-new-src: $(TC_NEW_SRC)/applied.txt

$(TC_NEW_SRC)/applied.txt: $(TC_NEW_PATCHES) eco/tc_new/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(TC_NEW_SRC)
	mkdir -p $(TC_NEW_SRC)
	cp -r rtl tb $(TC_NEW_SRC)/
	for patch in $(TC_NEW_PATCHES); do \
		patch -d $(TC_NEW_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(TC_NEW_PATCHES) > $@

# Note the patched RTL's content, written again only when an RTL file changes
$(TC_NEW_SRC)/rtl.txt: $(TC_NEW_SRC)/applied.txt eco/tc_new/rtl_files.txt
	sha256sum $(TC_NEW_RTL) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize the patched RTL as for 1.3
# The netlist is the reference of the sign-off's equivalence item. The
# layout is not made from it: the ECO builds the same logic from spares.
TC_NEW_SYNTH_DIR := $(TC_NEW_DIR)/synth
TC_NEW_NETLIST := $(TC_NEW_SYNTH_DIR)/rouen_che.v

tc-new-synth: $(TC_NEW_NETLIST)

$(TC_NEW_NETLIST): SHELL := /bin/bash
$(TC_NEW_NETLIST): .SHELLFLAGS := -o pipefail -c
$(TC_NEW_NETLIST): $(TC_NEW_SRC)/rtl.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(TC_NEW_SYNTH_DIR) $(LANES) $(THREADS) spares $(TC_NEW_RTL) 2>&1 | tee $(TC_NEW_SYNTH_DIR)/synth.log

# Layout by metal-only ECO on the routed 1.3 database
# The connection stage wires the spares in the database, the wiring stage
# routes only the changed nets on Metal1 to Metal3 in a scratch layout where
# every other net is held, and the 1.0 flow's final stages then check,
# extract and stream the result as for 1.3.
TC_NEW_FLOW := $(TC_NEW_DIR)/flow
TC_NEW_START := $(SPARES_FLOW)/final/rouen_che.odb
TC_NEW_ROUTE_LAYERS := Metal1-Metal3

# Spares used, by cluster, and the chain neighbours of the spare flop
TC_NEW_FLOP_CLUSTER := 44
TC_NEW_DECODE_CLUSTER := 66
TC_NEW_READ_CLUSTER := 44
TC_NEW_CHAIN_BEFORE := u_reg_cdc.core_rdata[23]
TC_NEW_CHAIN_AFTER := u_reg_cdc.core_rdata[19]

tc_new_env = FLOW_BUILD=$(abspath $(TC_NEW_FLOW)) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC))

$(TC_NEW_FLOW)/connect/rouen_che.def: SHELL := /bin/bash
$(TC_NEW_FLOW)/connect/rouen_che.def: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/connect/rouen_che.def: $(TC_NEW_START) eco/tc_new/connect.tcl eco/mbist/eco_common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(tc_new_env) ECO_START=$(abspath $(TC_NEW_START)) CHAIN_BEFORE='$(TC_NEW_CHAIN_BEFORE)' \
		CHAIN_AFTER='$(TC_NEW_CHAIN_AFTER)' FLOP_CLUSTER=$(TC_NEW_FLOP_CLUSTER) \
		DECODE_CLUSTER=$(TC_NEW_DECODE_CLUSTER) READ_CLUSTER=$(TC_NEW_READ_CLUSTER) \
		$(pnr_command) eco/tc_new/connect.tcl 2>&1 | tee $(@D)/connect.log
$(TC_NEW_FLOW)/connect/spares_used.tsv $(TC_NEW_FLOW)/connect/routing_plan.txt: $(TC_NEW_FLOW)/connect/rouen_che.def ;

# Route the changed nets alone and splice their wires into the layout
# The router's own check then runs on the 1.3 layout and on the new one in
# the box around the new wires, and the new one may add no marker.
TC_NEW_WIRES := $(TC_NEW_FLOW)/wires
tc_new_window_drc = DRC_DEF=$(abspath $(1)) DRC_BOX="$$(cat $(TC_NEW_WIRES)/window.txt)" DRC_OUT=$(abspath $(2)) \
	$(pnr_command) eco/spares/metal_trial_drc.tcl

$(TC_NEW_WIRES)/rouen_che.def: SHELL := /bin/bash
$(TC_NEW_WIRES)/rouen_che.def: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_WIRES)/rouen_che.def: $(TC_NEW_FLOW)/connect/rouen_che.def eco/tc_new/hold_nets.py eco/tc_new/route_scratch.tcl \
		eco/tc_new/splice.py eco/spares/metal_trial.py eco/spares/metal_trial_drc.tcl
	rm -rf $(TC_NEW_WIRES)
	mkdir -p $(TC_NEW_WIRES)
	python3 eco/tc_new/hold_nets.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--plan $(TC_NEW_FLOW)/connect/routing_plan.txt --out $(TC_NEW_WIRES)/scratch.def \
		--trimmed $(TC_NEW_WIRES)/trimmed.def --anchors $(TC_NEW_WIRES)/anchors.tsv \
		--list $(TC_NEW_WIRES)/route_list.txt 2>&1 | tee $(TC_NEW_WIRES)/hold_nets.log
	SCRATCH_DEF=$(abspath $(TC_NEW_WIRES)/scratch.def) SCRATCH_DIR=$(abspath $(TC_NEW_WIRES)) \
		ROUTE_PLAN=$(abspath $(TC_NEW_WIRES)/route_list.txt) ROUTE_LAYERS=$(TC_NEW_ROUTE_LAYERS) \
		$(pnr_command) eco/tc_new/route_scratch.tcl 2>&1 | tee $(TC_NEW_WIRES)/scratch.log
	python3 eco/tc_new/splice.py --def $(TC_NEW_WIRES)/trimmed.def --routed $(TC_NEW_WIRES)/scratch_routed.def \
		--list $(TC_NEW_WIRES)/route_list.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --out $(TC_NEW_WIRES)/spliced.def \
		--report $(TC_NEW_WIRES)/wires.tsv --window $(TC_NEW_WIRES)/window.txt 2>&1 | tee $(TC_NEW_WIRES)/splice.log
	$(call tc_new_window_drc,$(SPARES_FLOW)/final/rouen_che.def,$(TC_NEW_WIRES)/drc_start.rpt) \
		2>&1 | tee $(TC_NEW_WIRES)/drc_start.log
	$(call tc_new_window_drc,$(TC_NEW_WIRES)/spliced.def,$(TC_NEW_WIRES)/drc_wired.rpt) \
		2>&1 | tee $(TC_NEW_WIRES)/drc_wired.log
	@before=$$($(call spares_trial_markers,$(TC_NEW_WIRES)/drc_start.log)); \
	after=$$($(call spares_trial_markers,$(TC_NEW_WIRES)/drc_wired.log)); \
	if [ -z "$$before" ] || [ -z "$$after" ]; then echo "FAIL wires: the router's check gave no count"; exit 1; fi; \
	if [ "$$after" -gt "$$before" ]; then \
		echo "FAIL wires: $$after router markers around the new wires, $$before in 1.3"; exit 1; fi; \
	echo "wires: $$after router markers around the new wires, $$before in 1.3" | tee $(TC_NEW_WIRES)/drc.txt
	mv $(TC_NEW_WIRES)/spliced.def $@

# Read the wired layout into a database
$(TC_NEW_FLOW)/route/rouen_che.odb: SHELL := /bin/bash
$(TC_NEW_FLOW)/route/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/route/rouen_che.odb: $(TC_NEW_WIRES)/rouen_che.def eco/tc_new/load.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(tc_new_env) WIRED_DEF=$(abspath $<) $(pnr_command) eco/tc_new/load.tcl 2>&1 | tee $(@D)/load.log

# Check, extract and stream with the 1.0 flow's scripts
$(TC_NEW_FLOW)/final/rouen_che.odb: SHELL := /bin/bash
$(TC_NEW_FLOW)/final/rouen_che.odb: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/final/rouen_che.odb: $(TC_NEW_FLOW)/route/rouen_che.odb flow/final.tcl flow/common.tcl flow/settings.tcl
	mkdir -p $(@D)
	$(tc_new_env) $(pnr_command) flow/final.tcl 2>&1 | tee $(@D)/final.log
$(TC_NEW_FLOW)/final/rouen_che.def $(TC_NEW_FLOW)/final/rouen_che.v: $(TC_NEW_FLOW)/final/rouen_che.odb ;

$(TC_NEW_FLOW)/final/timing_summary.rpt: SHELL := /bin/bash
$(TC_NEW_FLOW)/final/timing_summary.rpt: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/final/timing_summary.rpt: $(TC_NEW_FLOW)/final/rouen_che.odb flow/extract.tcl flow/corners.tcl \
		$(FLOW_SDC) $(SDC_FILES)
	$(tc_new_env) $(pnr_command) flow/extract.tcl 2>&1 | tee $(@D)/extract.log

$(TC_NEW_FLOW)/final/rouen_che_unfilled.gds: $(TC_NEW_FLOW)/final/rouen_che.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top rouen_che --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $@

$(TC_NEW_FLOW)/final/rouen_che.gds: SHELL := /bin/bash
$(TC_NEW_FLOW)/final/rouen_che.gds: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/final/rouen_che.gds: $(TC_NEW_FLOW)/final/rouen_che_unfilled.gds scripts/fill_gds.py
	mkdir -p $(TC_NEW_FLOW)/fill
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top rouen_che --kit $(PDK_ROOT)/ihp-sg13g2 \
		--work $(TC_NEW_FLOW)/fill --out $@ 2>&1 | tee $(TC_NEW_FLOW)/fill/fill.log

.PHONY: tc-new-connect tc-new-wires tc-new-layout tc-new-final
tc-new-connect: $(TC_NEW_FLOW)/connect/rouen_che.def
tc-new-wires: $(TC_NEW_WIRES)/rouen_che.def
tc-new-layout: $(TC_NEW_FLOW)/final/rouen_che.def
tc-new-final: $(TC_NEW_FLOW)/final/timing_summary.rpt $(TC_NEW_FLOW)/final/rouen_che.gds

# Compare each memory-test unit's clock latency with 1.1, as for 1.2 and 1.3
$(TC_NEW_FLOW)/final/latency.tsv: SHELL := /bin/bash
$(TC_NEW_FLOW)/final/latency.tsv: .SHELLFLAGS := -o pipefail -c
$(TC_NEW_FLOW)/final/latency.tsv: $(TC_NEW_FLOW)/final/timing_summary.rpt eco/mbist_gating/latency.tcl \
		eco/mbist_gating/gating_common.tcl
	$(tc_new_env) LATENCY_DB=$(abspath $(TC_NEW_FLOW)/final/rouen_che.odb) \
		LATENCY_SPEF=$(abspath $(TC_NEW_FLOW)/final/rouen_che) LATENCY_OUT=$(abspath $@) \
		$(pnr_command) eco/mbist_gating/latency.tcl 2>&1 | tee $(@D)/latency.log

$(TC_NEW_FLOW)/final/latency.rpt: $(GATING_FLOW)/latency_start.tsv $(TC_NEW_FLOW)/final/latency.tsv \
		scripts/compare_latency.py
	python3 scripts/compare_latency.py --before $(GATING_FLOW)/latency_start.tsv \
		--after $(TC_NEW_FLOW)/final/latency.tsv --release 1.3.1 --out $@

.PHONY: tc-new-latency
tc-new-latency: $(TC_NEW_FLOW)/final/latency.rpt

# Own checks on the 1.3.1 layout
# The 1.0 checks run on the ECO's folder with its databases held old, as for
# 1.1 to 1.3. The scan walk, the floorplan check and the spare check read the
# table of used spares and come from eco/tc_new/checks.mk.
TC_NEW_CHECK_DIR := $(TC_NEW_DIR)/checks
tc_new_hold_old := -o $(TC_NEW_FLOW)/final/rouen_che.odb -o $(TC_NEW_FLOW)/final/timing_summary.rpt \
	-o $(TC_NEW_FLOW)/route/rouen_che.odb
tc_new_check = $(MAKE) --no-print-directory LAYOUT_DIR=$(TC_NEW_FLOW) CHECK_DIR=$(TC_NEW_CHECK_DIR) $(tc_new_hold_old)

.PHONY: tc-new-own-checks tc-new-reset-check tc-new-skew-check tc-new-stall-check tc-new-chip-layers-check
.PHONY: tc-new-bist-clock-check

tc-new-reset-check: $(TC_NEW_SRC)/applied.txt $(TC_NEW_FLOW)/final/rouen_che.v
	$(tc_new_check) reset-check RESET_RTL="$(TC_NEW_RTL)"

tc-new-skew-check: $(TC_NEW_FLOW)/final/timing_summary.rpt
	$(tc_new_check) skew-check

tc-new-stall-check: $(TC_NEW_FLOW)/final/timing_summary.rpt
	$(tc_new_check) stall-check

tc-new-chip-layers-check: $(TC_NEW_FLOW)/final/rouen_che.gds
	$(tc_new_check) chip-layers-check

tc-new-bist-clock-check: $(TC_NEW_FLOW)/final/rouen_che.def scripts/check_bist_clock.py
	python3 scripts/check_bist_clock.py $<

tc-new-own-checks: tc-new-scan-check tc-new-reset-check tc-new-skew-check tc-new-stall-check \
	tc-new-chip-layers-check tc-new-floorplan-check tc-new-bist-clock-check tc-new-latency tc-new-spares-check \
	tc-new-layers-check tc-new-fill-timing tc-new-power-phases

# Timing with the metal fill and power by phase, by the 1.3 rules on the 1.3.1 layout
TC_NEW_FILL_TIMING_DIR := $(TC_NEW_DIR)/fill_timing
TC_NEW_POWER_DIR := $(TC_NEW_DIR)/power

.PHONY: tc-new-fill-timing tc-new-power-phases tc-new-power-activity
tc-new-fill-timing: $(TC_NEW_FLOW)/final/timing_summary.rpt $(TC_NEW_FLOW)/final/rouen_che.gds
	$(MAKE) --no-print-directory SPARES_FILL_LAYOUT=$(TC_NEW_FLOW) SPARES_FILL_TIMING_DIR=$(TC_NEW_FILL_TIMING_DIR) \
		spares-fill-timing

# The phase and window runs come from the 1.2 rules, called on the 1.3.1
# folders by a target without a file, so that no rule of this file names
# their outputs. The reports then come from the 1.3 rules, with the window
# runs held old, since the 1.3 rule for them would call the 1.2 rules again.
tc_new_power_runs := $(addprefix $(TC_NEW_POWER_DIR)/,activity/index.tsv toggles.rpt activity/toggles.rpt)

tc-new-power-activity: $(TC_NEW_SRC)/applied.txt $(TC_NEW_FLOW)/final/timing_summary.rpt
	$(MAKE) --no-print-directory GATING_SRC=$(TC_NEW_SRC) GATING_POWER_DIR=$(TC_NEW_POWER_DIR) \
		GATING_POWER_FINAL=$(TC_NEW_FLOW)/final $(tc_new_power_runs)

tc-new-power-phases: tc-new-power-activity
	$(MAKE) --no-print-directory SPARES_POWER_DIR=$(TC_NEW_POWER_DIR) SPARES_POWER_FINAL=$(TC_NEW_FLOW)/final \
		$(addprefix -o ,$(tc_new_power_runs)) $(TC_NEW_POWER_DIR)/budget.rpt
	@echo "1.3.1 power by phase on $(TC_NEW_FLOW)/final: $(TC_NEW_POWER_DIR)/budget.rpt"

# Hand-off views of release 1.3.1
TC_NEW_HANDOFF_DIR := $(TC_NEW_DIR)/handoff
tc_new_handoff_models := $(addprefix $(TC_NEW_HANDOFF_DIR)/rouen_che,.lef _func.sdc _shift.sdc _slow.lib _fast.lib)
tc_new_handoff_env = $(tc_new_env) HANDOFF_DIR=$(abspath $(TC_NEW_HANDOFF_DIR))

$(tc_new_handoff_models): SHELL := /bin/bash
$(tc_new_handoff_models): .SHELLFLAGS := -o pipefail -c

$(TC_NEW_HANDOFF_DIR)/rouen_che.lef $(TC_NEW_HANDOFF_DIR)/rouen_che_func.sdc &: \
		$(TC_NEW_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(TC_NEW_HANDOFF_DIR)
	$(tc_new_handoff_env) HANDOFF_MODE=func $(pnr_command) flow/handoff.tcl 2>&1 | \
		tee $(TC_NEW_HANDOFF_DIR)/handoff_func.log

$(TC_NEW_HANDOFF_DIR)/rouen_che_shift.sdc: $(TC_NEW_FLOW)/final/timing_summary.rpt flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(tc_new_handoff_env) HANDOFF_MODE=shift $(pnr_command) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_shift.log

# Write each corner's view in a session of its own
$(TC_NEW_HANDOFF_DIR)/rouen_che_%.lib: $(TC_NEW_HANDOFF_DIR)/rouen_che_func.sdc \
		$(TC_NEW_FLOW)/final/timing_summary.rpt flow/timing_model.tcl
	$(tc_new_handoff_env) CORNER=$* $(pnr_command) flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

.PHONY: tc-new-handoff
tc-new-handoff: $(tc_new_handoff_models) $(TC_NEW_FLOW)/final/rouen_che.gds
	cp $(TC_NEW_FLOW)/final/rouen_che.gds $(TC_NEW_FLOW)/final/rouen_che.v $(TC_NEW_FLOW)/final/rouen_che_slow.spef \
		$(TC_NEW_FLOW)/final/rouen_che_fast.spef $(TC_NEW_HANDOFF_DIR)/

# Sign off the 1.3.1 layout
signoff-tc-new: $(TC_NEW_FLOW)/final/rouen_che.gds $(TC_NEW_FLOW)/final/timing_summary.rpt $(tc_new_handoff_models) \
		$(TC_NEW_NETLIST) $(TC_NEW_SRC)/applied.txt
	status=0; \
	signoff run signoff/rouen_che_tc_new.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) tc-new-own-checks || status=1; \
	exit $$status

.PHONY: signoff-tc-new
include tools/tc_new_equivalence.mk

# Refuse a missing spare and a changed net that its wires leave open
# The connection stage runs with a cluster that does not exist and must stop
# on the missing name. The splice runs on a copy of the routed scratch layout
# in which the STATUS decode's net keeps only the first half of its wires,
# and must find the net's pins apart.
TC_NEW_BAD_DIR := $(TC_NEW_DIR)/bad_wiring

test-tc-new-wiring: SHELL := /bin/bash
test-tc-new-wiring: .SHELLFLAGS := -o pipefail -c
test-tc-new-wiring: $(TC_NEW_WIRES)/rouen_che.def eco/tc_new/connect.tcl eco/tc_new/splice.py
	@rm -rf $(TC_NEW_BAD_DIR)
	@mkdir -p $(TC_NEW_BAD_DIR)/flow
	@echo "connection stage with cluster 999, which must stop on the missing spare"
	@if FLOW_BUILD=$(abspath $(TC_NEW_BAD_DIR)/flow) ECO_START=$(abspath $(TC_NEW_START)) \
			CHAIN_BEFORE='$(TC_NEW_CHAIN_BEFORE)' CHAIN_AFTER='$(TC_NEW_CHAIN_AFTER)' \
			FLOP_CLUSTER=$(TC_NEW_FLOP_CLUSTER) DECODE_CLUSTER=999 READ_CLUSTER=$(TC_NEW_READ_CLUSTER) \
			$(pnr_command) eco/tc_new/connect.tcl > $(TC_NEW_BAD_DIR)/connect.log 2>&1; then \
		echo "the connection stage passed a missing spare"; exit 1; fi
	@grep 'no instance spare_999_nor2_0' $(TC_NEW_BAD_DIR)/connect.log
	@echo "splice of a net that keeps half of its new wires, which must fail"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"\n    - eco\.tc_new\.status_n .*?;\n", text, re.S); assert match, "no net eco.tc_new.status_n"; \
		lines = match.group(0).strip("\n").split("\n"); wires = [n for n, l in enumerate(lines) if re.match(r"\s*(\+ ROUTED|NEW) ", l)]; \
		assert len(wires) > 3, "too few wires"; kept = lines[:wires[len(wires) // 2]]; kept[-1] += " ;"; \
		open(sys.argv[2], "w").write(text.replace(match.group(0), "\n" + "\n".join(kept) + "\n")); \
		print(f"kept {len(wires) // 2} of {len(wires)} wire elements of eco.tc_new.status_n")' \
		$(TC_NEW_WIRES)/scratch_routed.def $(TC_NEW_BAD_DIR)/scratch_routed.def
	@if python3 eco/tc_new/splice.py --def $(TC_NEW_WIRES)/trimmed.def --routed $(TC_NEW_BAD_DIR)/scratch_routed.def \
			--list $(TC_NEW_WIRES)/route_list.txt $(addprefix --lef ,$(LAYOUT_LEFS)) --out $(TC_NEW_BAD_DIR)/spliced.def \
			--report $(TC_NEW_BAD_DIR)/wires.tsv --window $(TC_NEW_BAD_DIR)/window.txt > $(TC_NEW_BAD_DIR)/splice.log 2>&1; \
		then echo "the splice passed an open net"; exit 1; fi
	@grep '^FAIL splice: .*eco.tc_new.status_n' $(TC_NEW_BAD_DIR)/splice.log
	@echo "the wiring stages refused the missing spare and the open net"

.PHONY: test-tc-new-wiring

# Draw the used spares and the new wires at the west edge
TC_NEW_PICTURE_RUN ?= run 31
doc/images/rouen_che_tc_new.png: $(TC_NEW_FLOW)/final/rouen_che.def $(SPARES_FLOW)/final/rouen_che.def \
		$(TC_NEW_FLOW)/connect/spares_used.tsv scripts/metal_eco_picture.py scripts/layout_cells.py
	$(PYTHON_EXE) scripts/metal_eco_picture.py $< --before $(SPARES_FLOW)/final/rouen_che.def \
		--table $(TC_NEW_FLOW)/connect/spares_used.tsv --box 0 730 150 1215 \
		--title "Release 1.3.1, $(TC_NEW_PICTURE_RUN)" --width 600 --out $@

.PHONY: tc-new-picture
tc-new-picture: doc/images/rouen_che_tc_new.png
