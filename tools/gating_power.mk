# Power activity runs of the clock gating ECO

# Simulate the 1.2 netlist with the testbench's SRAM model and the gate monitor
# As for 1.1, the SRAM model is read as a library, so that the macros stay leaf cells. The monitor is one more top
# beside the phase harness, so that every phase and window run logs the gated clocks. Set it empty only to try the
# runs on a layout without the gates, whose toggle check then fails. The compile takes several threads unless
# --build-threads caps it, so each run is held to one thread and POWER_SIM_JOBS runs use that many.
GATING_POWER_CELLS := $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
GATING_POWER_SRAM_MODEL := $(GATING_SRC)/tb/che_sram_model.sv
GATING_POWER_MONITOR ?= eco/mbist_gating/gate_toggles.sv
GATING_POWER_SIM = $(SIM) -nospecify --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) \
	--build-threads $(POWER_SIM_THREADS) --seed 1 --top rouen_che_tb \
	--top power_phases $(if $(GATING_POWER_MONITOR),--top gate_toggles) \
	$(addprefix -v ,$(GATING_POWER_CELLS) $(GATING_POWER_SRAM_MODEL)) -I $(GATING_SRC)/tb
