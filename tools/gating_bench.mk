# Simulator command of the clock gating bench

# Simulate the RTL with the testbench's SRAM model
# The cells keep the kit's models, for the gate cell behind che_clock_gate, and the SRAM model stands in for the
# kit's SRAM views as in the sign-off bench. Both are read as libraries, so that the bench is the only top. Poppy
# exits 0 on a BENCH FAIL line, so the caller judges the log.
GATING_BENCH_CELLS := $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
GATING_BENCH_SRAM_MODEL = $(GATING_SRC)/tb/che_sram_model.sv
gating_bench_sim = $(SIM) -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top rouen_che_tb \
	$(addprefix -v ,$(GATING_BENCH_CELLS) $(GATING_BENCH_SRAM_MODEL)) -I $(GATING_SRC)/tb $(1) $(2)
