# Floorplan views

REPORT_DIR ?= $(BUILD)/reports
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_RUN ?= run 07 (commit 410cdf7)
PICTURE_DEF ?= $(LAYOUT_DIR)/final/rouen_che.def
PICTURE_ROUTE_DEF ?= $(CHECK_DIR)/layout/cts.def
PICTURE_WIDTH ?= 900
PICTURE_IMAGES := $(addprefix doc/images/rouen_che_,units.png congestion.png clock.png)
CELL_SCRIPTS := scripts/layout_cells.py flow/settings.tcl

# Count the placed instances by kind and by unit
$(REPORT_DIR)/cell_kinds.rst: $(PICTURE_DEF) $(SYNTH_NETLIST) scripts/cell_kinds.py $(CELL_SCRIPTS)
	python3 scripts/cell_kinds.py $(PICTURE_DEF) --synthesized $(SYNTH_NETLIST) --results $(SYNTH_DIR)/results.rpt \
		--run "$(PICTURE_RUN)" --out $@

$(REPORT_DIR)/unit_cells.rst $(PICTURE_DIR)/unit_map.tsv &: $(PICTURE_DEF) $(SYNTH_NETLIST) scripts/unit_cells.py \
		$(CELL_SCRIPTS)
	mkdir -p $(PICTURE_DIR)
	python3 scripts/unit_cells.py $(PICTURE_DEF) --synthesized $(SYNTH_NETLIST) --run "$(PICTURE_RUN)" \
		--map $(PICTURE_DIR)/unit_map.tsv --out $(REPORT_DIR)/unit_cells.rst

# Draw the cells by unit and the clock trees
doc/images/rouen_che_units.png: $(PICTURE_DEF) $(PICTURE_DIR)/unit_map.tsv scripts/unit_picture.py $(CELL_SCRIPTS)
	$(PYTHON_EXE) scripts/unit_picture.py $(PICTURE_DEF) --map $(PICTURE_DIR)/unit_map.tsv \
		--title "Cells by unit, $(PICTURE_RUN)" --width $(PICTURE_WIDTH) --out $@

doc/images/rouen_che_clock.png: $(PICTURE_DEF) scripts/clock_picture.py $(CELL_SCRIPTS)
	$(PYTHON_EXE) scripts/clock_picture.py $(PICTURE_DEF) --title "Clock trees, $(PICTURE_RUN)" \
		--width $(PICTURE_WIDTH) --out $@

# Route the clock-tree stage again and draw its usage
# The router's own database can't be read here, so the route starts from the DEF that the router writes of it.
$(PICTURE_DIR)/gcells.csv $(PICTURE_DIR)/guides.csv &: SHELL := /bin/bash
$(PICTURE_DIR)/gcells.csv $(PICTURE_DIR)/guides.csv &: .SHELLFLAGS := -o pipefail -c
$(PICTURE_DIR)/gcells.csv $(PICTURE_DIR)/guides.csv &: $(PICTURE_ROUTE_DEF) scripts/congestion_picture.tcl \
		flow/settings.tcl $(FLOW_SDC) $(SDC_FILES)
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(PICTURE_ROUTE_DEF) PICTURE_SDC=$(FLOW_SDC) PICTURE_THREADS=$(THREADS) \
		PICTURE_CSV=$(PICTURE_DIR)/gcells.csv PICTURE_GUIDES=$(PICTURE_DIR)/guides.csv \
		$(OPENROAD) -exit -no_splash scripts/congestion_picture.tcl 2>&1 | tee $(PICTURE_DIR)/global_route.log

doc/images/rouen_che_congestion.png $(PICTURE_DIR)/congestion.rpt &: $(PICTURE_DIR)/gcells.csv \
		$(PICTURE_DIR)/guides.csv scripts/congestion_picture.py $(CELL_SCRIPTS)
	$(PYTHON_EXE) scripts/congestion_picture.py $(PICTURE_DIR)/gcells.csv $(PICTURE_DIR)/guides.csv \
		$(PICTURE_ROUTE_DEF) --title "Global-route usage, $(PICTURE_RUN)" --width $(PICTURE_WIDTH) \
		--report $(PICTURE_DIR)/congestion.rpt --out doc/images/rouen_che_congestion.png

cell-kinds: $(REPORT_DIR)/cell_kinds.rst
unit-cells: $(REPORT_DIR)/unit_cells.rst
floorplan-pictures: $(PICTURE_IMAGES)

.PHONY: cell-kinds unit-cells floorplan-pictures
