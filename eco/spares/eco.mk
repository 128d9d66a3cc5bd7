# Spare cells and revision register ECO

SPARES_DIR ?= $(BUILD)/eco/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_PATCHES := $(GATING_PATCHES) eco/spares/rtl.patch $(wildcard eco/spares/tb.patch)
SPARES_RTL = $(addprefix $(SPARES_SRC)/,$(shell cat eco/spares/rtl_files.txt 2>/dev/null))

# Expected METAL field of REVISION, 0 in release 1.3
# A metal-only release sets it here, and the 1.3 bench patch reads it.
SPARES_METAL ?= 0

.PHONY: spares-src spares-synth

# Apply the 1.1, 1.2 and 1.3 patches to a copy of the 1.0 sources
spares-src: $(SPARES_SRC)/applied.txt

$(SPARES_SRC)/applied.txt: $(SPARES_PATCHES) eco/spares/rtl_files.txt $(RTL) $(wildcard tb/*.sv)
	rm -rf $(SPARES_SRC)
	mkdir -p $(SPARES_SRC)
	cp -r rtl tb $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do \
		patch -d $(SPARES_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(SPARES_PATCHES) > $@

# Synthesize the patched RTL, with the revision unit kept whole
SPARES_SYNTH_DIR := $(SPARES_DIR)/synth
SPARES_NETLIST := $(SPARES_SYNTH_DIR)/rouen_che.v

spares-synth: $(SPARES_NETLIST)

$(SPARES_NETLIST): SHELL := /bin/bash
$(SPARES_NETLIST): .SHELLFLAGS := -o pipefail -c
$(SPARES_NETLIST): $(SPARES_SRC)/applied.txt tools/synth.tcl $(SDC_FILES) $(SYNTH_DIR)/settings.txt
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(SPARES_SYNTH_DIR) $(LANES) $(THREADS) spares $(SPARES_RTL) 2>&1 | tee $(SPARES_SYNTH_DIR)/synth.log
