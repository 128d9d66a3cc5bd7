# Own checks of release 1.3.1

# Files of the two releases
# The layouts are not prerequisites, so that no check remakes a layout stage.
# A missing file fails the check that reads it.
TC_NEW_CHECK_DEF ?= $(TC_NEW_FLOW)/final/rouen_che.def
TC_NEW_CHECK_NETLIST ?= $(TC_NEW_FLOW)/final/rouen_che.v
TC_NEW_USED_SPARES ?= $(TC_NEW_FLOW)/connect/spares_used.tsv
TC_NEW_CHECK_PREVIOUS ?= $(GATING_FLOW)/final/rouen_che.def
TC_NEW_CASES ?= $(TC_NEW_CHECK_DIR)/cases
TC_NEW_SCAN_DIR ?= $(TC_NEW_CHECK_DIR)/scan

# Chains may differ by at most two flops
TC_NEW_SCAN_SPREAD := 2

# Release 1.3 for the bad inputs of the checks without the table
SPARES_CHECK_DEF ?= $(SPARES_FLOW)/final/rouen_che.def
SPARES_CHECK_NETLIST ?= $(SPARES_FLOW)/final/rouen_che.v

# Commands of the three checks
# The budgets of the spare check count against the 1.2 layout, as for 1.3.
tc_new_walk = python3 scripts/scan_chains.py --max-spread $(TC_NEW_SCAN_SPREAD) --used-spares
tc_new_chains = python3 scripts/check_floorplan.py --only chains --used-spares
tc_new_spares = python3 scripts/check_spares.py --previous $(TC_NEW_CHECK_PREVIOUS) --metal $(TC_NEW_METAL) \
	--used-spares
chains_1_3 = python3 scripts/check_floorplan.py --only chains
spares_1_3 = python3 scripts/check_spares.py --previous $(TC_NEW_CHECK_PREVIOUS) --metal 0

.PHONY: tc-new-spares-check tc-new-scan-check tc-new-floorplan-check test-tc-new-checks
.PHONY: tc-new-layers-check test-tc-new-layers-check

tc_new_table_checks := tc-new-spares-check tc-new-scan-check tc-new-floorplan-check
$(tc_new_table_checks): SHELL := /bin/bash
$(tc_new_table_checks): .SHELLFLAGS := -o pipefail -c

# Check the spares against the table of used spares
# The ties give METAL 1.
tc-new-spares-check: scripts/check_spares.py scripts/check_floorplan.py
	mkdir -p $(TC_NEW_CHECK_DIR)
	$(tc_new_spares) $(TC_NEW_USED_SPARES) $(TC_NEW_CHECK_DEF) 2>&1 | tee $(TC_NEW_CHECK_DIR)/spares.log

# Walk the chains and shift through each of them
tc-new-scan-check: scripts/scan_chains.py scripts/check_floorplan.py tb/scan_shift_tb.sv
	mkdir -p $(TC_NEW_SCAN_DIR)
	$(tc_new_walk) $(TC_NEW_USED_SPARES) $(TC_NEW_CHECK_NETLIST) \
		--plusargs $(TC_NEW_SCAN_DIR)/lengths.args --list $(TC_NEW_SCAN_DIR)/chains.txt 2>&1 \
		| tee $(TC_NEW_SCAN_DIR)/walk.log
	$(call sim_bench,scan_shift_tb,$(TC_NEW_CHECK_NETLIST) tb/scan_shift_tb.sv $$(cat $(TC_NEW_SCAN_DIR)/lengths.args) \
		+seed=$(SCAN_SEED)) 2>&1 | tee $(TC_NEW_SCAN_DIR)/shift.log
	grep -q '^PASS scan shift' $(TC_NEW_SCAN_DIR)/shift.log

# Hold the layout to the floorplan and scan targets
tc-new-floorplan-check: scripts/check_floorplan.py
	mkdir -p $(TC_NEW_CHECK_DIR)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan/rouen_che.def \
		--used-spares $(TC_NEW_USED_SPARES) $(TC_NEW_CHECK_DEF) 2>&1 | tee $(TC_NEW_CHECK_DIR)/floorplan.log

# Refuse a bad input
# The case passes only when the check fails on the expected line. The
# arguments are the check's name, its command, the case folder, the fault and
# the expected line.
tc_new_refuse = mkdir -p $(3); \
	if $(2) > $(3)/check.log 2>&1; then echo "$(1) passed $(4)"; exit 1; fi; \
	grep '^FAIL' $(3)/check.log || { echo "$(1) failed on $(4) without a FAIL line"; exit 1; }; \
	grep -q '$(5)' $(3)/check.log || { echo "$(1) failed on $(4) for another reason"; exit 1; }; \
	echo "$(1) refused $(4)"

# Pass a good input
tc_new_accept = mkdir -p $(3); \
	$(2) > $(3)/check.log 2>&1 || { tail -20 $(3)/check.log; echo "$(1) failed on $(4)"; exit 1; }; \
	grep '^PASS' $(3)/check.log | tail -1; echo "$(1) passed $(4)"

# Lay out a case folder
# Each case folder links the netlist, the DEF and the table of a release, and
# an edit then replaces the link by an edited copy. The arguments are the
# folder and the list of the files; release 1.3 has no table.
tc_new_case = rm -rf $(1); mkdir -p $(1); ln -s $(abspath $(word 1,$(2))) $(1)/rouen_che.v; \
	ln -s $(abspath $(word 2,$(2))) $(1)/rouen_che.def; \
	$(if $(word 3,$(2)),ln -s $(abspath $(word 3,$(2))) $(1)/spares_used.tsv)

# Edit a file of a case folder
tc_new_edit = sed -f tests/cases/$(1).sed $(2) > $(2).edited || exit 1; \
	if cmp -s $(2) $(2).edited; then echo "tests/cases/$(1).sed changed nothing in $(2)"; exit 1; fi; \
	mv $(2).edited $(2)

# Run the checks on a case folder
# The arguments are the folder, the fault and the expected line.
walk_refuses = $(call tc_new_refuse,scan walk,$(tc_new_walk) $(1)/spares_used.tsv $(1)/rouen_che.v,$(1)/scan,$(2),$(3))
chains_refuse = $(call tc_new_refuse,floorplan check,$(tc_new_chains) $(1)/spares_used.tsv \
	$(1)/rouen_che.def,$(1)/floorplan,$(2),$(3))
spares_refuse = $(call tc_new_refuse,spare check,$(tc_new_spares) $(1)/spares_used.tsv \
	$(1)/rouen_che.def,$(1)/spares,$(2),$(3))

# Run the checks on a case folder of release 1.3, without a table
walk_1_3_refuses = $(call tc_new_refuse,scan walk,python3 scripts/scan_chains.py $(1)/rouen_che.v,$(1)/scan,$(2),$(3))
chains_1_3_refuse = $(call tc_new_refuse,floorplan check,$(chains_1_3) $(1)/rouen_che.def,$(1)/floorplan,$(2),$(3))
spares_1_3_refuse = $(call tc_new_refuse,spare check,$(spares_1_3) $(1)/rouen_che.def,$(1)/spares,$(2),$(3))

# Case folders
tc_new_files := $(TC_NEW_CHECK_NETLIST) $(TC_NEW_CHECK_DEF) $(TC_NEW_USED_SPARES)
spares_files := $(SPARES_CHECK_NETLIST) $(SPARES_CHECK_DEF)
good := $(TC_NEW_CASES)/tc_new_good
off_chain := $(TC_NEW_CASES)/tc_new_flop_off_chain
flop_unlisted := $(TC_NEW_CASES)/tc_new_flop_unlisted
gate_unlisted := $(TC_NEW_CASES)/tc_new_gate_unlisted
table_unread := $(TC_NEW_CASES)/tc_new_table_unread
flop_loaded := $(TC_NEW_CASES)/tc_new_spare_flop_loaded
good_1_3 := $(TC_NEW_CASES)/spares_good
output_cut_1_3 := $(TC_NEW_CASES)/spares_scan_output_cut
off_chain_1_3 := $(TC_NEW_CASES)/spares_flop_off_chain
flop_loaded_1_3 := $(TC_NEW_CASES)/spares_flop_loaded
cluster_removed_1_3 := $(TC_NEW_CASES)/spares_cluster_removed
input_open_1_3 := $(TC_NEW_CASES)/spares_input_open
tiehi_removed_1_3 := $(TC_NEW_CASES)/spares_tiehi_removed

# Refuse the bad inputs of both releases
# Each check must first pass the unedited files of its release. The 1.3
# cases read no table, as for release 1.3.
test-tc-new-checks: scripts/scan_chains.py scripts/check_floorplan.py scripts/check_spares.py \
		tests/cases/tc_new_flop_off_chain.sed tests/cases/tc_new_flop_unlisted.sed \
		tests/cases/tc_new_gate_unlisted.sed tests/cases/tc_new_table_unread.sed tests/cases/spares_flop_loaded.sed \
		tests/cases/spares_flop_off_chain.sed tests/cases/scan_output_cut.sed \
		tests/cases/spares_cluster_removed.sed tests/cases/spares_input_open.sed \
		tests/cases/spares_tiehi_removed.sed
	@echo "the three checks on release 1.3.1 with its table, which must pass"
	@$(call tc_new_case,$(good),$(tc_new_files))
	@$(call tc_new_accept,scan walk,$(tc_new_walk) $(good)/spares_used.tsv $(good)/rouen_che.v,$(good)/scan,1.3.1)
	@$(call tc_new_accept,floorplan check,$(tc_new_chains) $(good)/spares_used.tsv \
		$(good)/rouen_che.def,$(good)/floorplan,1.3.1)
	@$(call tc_new_accept,spare check,$(tc_new_spares) $(good)/spares_used.tsv \
		$(good)/rouen_che.def,$(good)/spares,1.3.1)
	@echo "scan walk on release 1.3.1 with chains allowed to differ by one flop, which must fail"
	@$(call tc_new_refuse,scan walk,python3 scripts/scan_chains.py --max-spread 1 --used-spares \
		$(good)/spares_used.tsv $(good)/rouen_che.v,$(good)/spread,the spread of one flop,^FAIL scan chain walk: .*over 1)
	@echo "the three checks on a layout whose listed spare_44_flop is off every chain, which must fail"
	@$(call tc_new_case,$(off_chain),$(tc_new_files))
	@$(call tc_new_edit,tc_new_flop_off_chain,$(off_chain)/rouen_che.v)
	@$(call tc_new_edit,tc_new_flop_off_chain,$(off_chain)/rouen_che.def)
	@$(call walk_refuses,$(off_chain),the listed flop off its chain,^error: scan flop spare_44_flop is on no chain)
	@$(call chains_refuse,$(off_chain),the listed flop off its chain,^FAIL chains: .*on no chain: spare_44_flop)
	@$(call spares_refuse,$(off_chain),the listed flop with its scan input tied,^FAIL used: .*spare_44_flop SCD)
	@echo "the three checks with a table that does not list spare_44_flop, which must fail"
	@$(call tc_new_case,$(flop_unlisted),$(tc_new_files))
	@$(call tc_new_edit,tc_new_flop_unlisted,$(flop_unlisted)/spares_used.tsv)
	@$(call walk_refuses,$(flop_unlisted),the unlisted flop,^error: spare flop spare_44_flop has a loaded output)
	@$(call chains_refuse,$(flop_unlisted),the unlisted flop,^FAIL chains: .*spare_44_flop has a loaded output)
	@$(call spares_refuse,$(flop_unlisted),the unlisted flop,^FAIL used: every used spare listed: .*spare_44_flop)
	@echo "spare check with a table that does not list spare_66_nand2_1, which must fail"
	@$(call tc_new_case,$(gate_unlisted),$(tc_new_files))
	@$(call tc_new_edit,tc_new_gate_unlisted,$(gate_unlisted)/spares_used.tsv)
	@$(call spares_refuse,$(gate_unlisted),the unlisted gate,^FAIL used: every used spare listed: .*spare_66_nand2_1)
	@echo "the three checks with a table row that they cannot read, which must fail"
	@$(call tc_new_case,$(table_unread),$(tc_new_files))
	@$(call tc_new_edit,tc_new_table_unread,$(table_unread)/spares_used.tsv)
	@$(call walk_refuses,$(table_unread),the unread row,^error: .*spares_used.tsv:[0-9]*: cannot read)
	@$(call chains_refuse,$(table_unread),the unread row,^FAIL chains: table of used spares: .*cannot read)
	@$(call spares_refuse,$(table_unread),the unread row,^FAIL read: .*cannot read)
	@echo "the three checks on release 1.3.1 with the output of unlisted spare_40_flop loaded, which must fail"
	@$(call tc_new_case,$(flop_loaded),$(tc_new_files))
	@$(call tc_new_edit,spares_flop_loaded,$(flop_loaded)/rouen_che.v)
	@$(call tc_new_edit,spares_flop_loaded,$(flop_loaded)/rouen_che.def)
	@$(call walk_refuses,$(flop_loaded),the loaded flop,^error: spare flop spare_40_flop has a loaded output)
	@$(call chains_refuse,$(flop_loaded),the loaded flop,^FAIL chains: .*spare_40_flop has a loaded output)
	@$(call spares_refuse,$(flop_loaded),the loaded flop,^FAIL used: every used spare listed: .*spare_40_flop)
	@echo "the three checks on release 1.3 without a table, which must pass"
	@$(call tc_new_case,$(good_1_3),$(spares_files))
	@$(call tc_new_accept,scan walk,python3 scripts/scan_chains.py $(good_1_3)/rouen_che.v,$(good_1_3)/scan,1.3)
	@$(call tc_new_accept,floorplan check,$(chains_1_3) $(good_1_3)/rouen_che.def,$(good_1_3)/floorplan,1.3)
	@$(call tc_new_accept,spare check,$(spares_1_3) $(good_1_3)/rouen_che.def,$(good_1_3)/spares,1.3)
	@echo "the three checks on the bad inputs of release 1.3 without a table, which must fail"
	@$(call tc_new_case,$(output_cut_1_3),$(spares_files))
	@$(call tc_new_edit,scan_output_cut,$(output_cut_1_3)/rouen_che.v)
	@$(call walk_1_3_refuses,$(output_cut_1_3),the cut chain,^error: chain 3: after .* reaches nothing)
	@$(call tc_new_case,$(off_chain_1_3),$(spares_files))
	@$(call tc_new_edit,spares_flop_off_chain,$(off_chain_1_3)/rouen_che.v)
	@$(call tc_new_edit,spares_flop_off_chain,$(off_chain_1_3)/rouen_che.def)
	@$(call walk_1_3_refuses,$(off_chain_1_3),the flop off its chain,scan flops on no chain)
	@$(call chains_1_3_refuse,$(off_chain_1_3),the flop off its chain,on no chain: u_regs.g_code)
	@$(call tc_new_case,$(flop_loaded_1_3),$(spares_files))
	@$(call tc_new_edit,spares_flop_loaded,$(flop_loaded_1_3)/rouen_che.v)
	@$(call tc_new_edit,spares_flop_loaded,$(flop_loaded_1_3)/rouen_che.def)
	@$(call walk_1_3_refuses,$(flop_loaded_1_3),the loaded spare flop,spare flops with a loaded output)
	@$(call chains_1_3_refuse,$(flop_loaded_1_3),the loaded spare flop,spare flop spare_40_flop has a loaded output)
	@$(call tc_new_case,$(cluster_removed_1_3),$(spares_files))
	@$(call tc_new_edit,spares_cluster_removed,$(cluster_removed_1_3)/rouen_che.def)
	@$(call spares_1_3_refuse,$(cluster_removed_1_3),the removed cluster,^FAIL clusters: count: 87 clusters)
	@$(call tc_new_case,$(input_open_1_3),$(spares_files))
	@$(call tc_new_edit,spares_input_open,$(input_open_1_3)/rouen_che.def)
	@$(call spares_1_3_refuse,$(input_open_1_3),the open input,^FAIL ties: spare inputs .*spare_41_nand2_0 B open)
	@$(call tc_new_case,$(tiehi_removed_1_3),$(spares_files))
	@$(call tc_new_edit,spares_tiehi_removed,$(tiehi_removed_1_3)/rouen_che.def)
	@$(call spares_1_3_refuse,$(tiehi_removed_1_3),the missing tie-high,^FAIL metal: bit 2: u_high missing)
	@echo "the scan walk, the floorplan check and the spare check refused every bad input"

# Compare the GDS of 1.3 and 1.3.1 layer by layer
# Only Metal1 to Metal3 and Via1 and Via2 may change. The time-out stops a
# comparison that hangs, and fails it.
TC_NEW_LAYERS_BEFORE ?= $(SPARES_FLOW)/final/rouen_che.gds
TC_NEW_LAYERS_AFTER ?= $(TC_NEW_FLOW)/final/rouen_che.gds
TC_NEW_LAYERS_LIMIT_S ?= 1200
tc_new_layers_command = timeout $$(($(TC_NEW_LAYERS_LIMIT_S) + 60)) $(PYTHON_EXE) scripts/compare_gds_layers.py \
	--top rouen_che --threads $(THREADS) --time-limit $(TC_NEW_LAYERS_LIMIT_S)

tc-new-layers-check: SHELL := /bin/bash
tc-new-layers-check: .SHELLFLAGS := -o pipefail -c
tc-new-layers-check: scripts/compare_gds_layers.py
	mkdir -p $(TC_NEW_CHECK_DIR)
	$(tc_new_layers_command) $(TC_NEW_LAYERS_BEFORE) $(TC_NEW_LAYERS_AFTER) 2>&1 \
		| tee $(TC_NEW_CHECK_DIR)/layers.log; status=$$?; \
	if [ $$status = 124 ]; then echo "FAIL layer compare: stopped after the time-out"; fi; exit $$status

# Refuse changed layers in copies of the 1.3.1 GDS
# One copy has a rectangle added on Metal4, one on Activ, and one on Metal2,
# which the check must pass and report. The arguments are the case, the
# layer, the fault and the expected line.
layers_cases := $(TC_NEW_CASES)/layers
layers_copy = mkdir -p $(layers_cases)/$(1); $(PYTHON_EXE) tests/cases/gds_add_box.py --top rouen_che --layer $(2) \
	$(TC_NEW_LAYERS_AFTER) $(layers_cases)/$(1)/rouen_che.gds > $(layers_cases)/$(1)/copy.log 2>&1 || { \
	cat $(layers_cases)/$(1)/copy.log; exit 1; }
layers_refuse = $(call layers_copy,$(1),$(2)); $(call tc_new_refuse,layer comparison,$(tc_new_layers_command) \
	$(TC_NEW_LAYERS_BEFORE) $(layers_cases)/$(1)/rouen_che.gds,$(layers_cases)/$(1),$(3),$(4))
missing_top_command = $(subst --top rouen_che,--top rouen_che_none,$(tc_new_layers_command))

test-tc-new-layers-check: scripts/compare_gds_layers.py tests/cases/gds_add_box.py
	@echo "layer comparison with a missing GDS, which must fail"
	@$(call tc_new_refuse,layer comparison,$(tc_new_layers_command) $(TC_NEW_LAYERS_BEFORE) \
		$(layers_cases)/none.gds,$(layers_cases)/missing_file,the missing GDS,^FAIL layer compare: after .* missing)
	@echo "layer comparison with a wrong top cell, which must fail"
	@$(call tc_new_refuse,layer comparison,$(missing_top_command) $(TC_NEW_LAYERS_BEFORE) \
		$(TC_NEW_LAYERS_AFTER),$(layers_cases)/missing_top,the missing top cell,^FAIL layer compare: before .* no cell)
	@echo "layer comparison on a copy with a rectangle added on Metal4, which must fail"
	@$(call layers_refuse,metal4,Metal4.drawing,the Metal4 rectangle,^FAIL layer compare: Metal4.drawing 50/0 above)
	@echo "layer comparison on a copy with a rectangle added on Activ, which must fail"
	@$(call layers_refuse,activ,Activ.drawing,the Activ rectangle,^FAIL layer compare: Activ.drawing 1/0 base layer)
	@echo "layer comparison on a copy with a rectangle added on Metal2, which must pass and report it"
	@$(call layers_copy,metal2,Metal2.drawing)
	@$(call tc_new_accept,layer comparison,$(tc_new_layers_command) $(TC_NEW_LAYERS_BEFORE) \
		$(layers_cases)/metal2/rouen_che.gds,$(layers_cases)/metal2,the Metal2 rectangle)
	@grep '^layer compare: Metal2.drawing 10/0 (metal): changed' $(layers_cases)/metal2/check.log || { \
		echo "layer comparison did not report the Metal2 rectangle"; exit 1; }
	rm -f $(layers_cases)/*/rouen_che.gds
	@echo "the layer comparison refused every bad input"
