# Simulator command of the release 1.3 benches

# Simulate the RTL or a netlist with the testbench's SRAM model
# The cells keep the kit's models, which the RTL needs too for the tie cells of the METAL bits, and the SRAM model
# stands in for the kit's SRAM views as in the sign-off bench. Both are read as libraries, so that the bench is the
# only top. Poppy exits 0 on a BENCH FAIL line, so the caller judges the log.
SPARES_BENCH_THREADS ?= 1
SPARES_BENCH_CELLS := $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
SPARES_BENCH_SRAM_MODEL = $(SPARES_SRC)/tb/che_sram_model.sv
spares_bench_sim = $(SIM) -nospecify --timescale 1ns/1ps --threads $(SPARES_BENCH_THREADS) \
	--build-threads $(SPARES_BENCH_THREADS) --seed 1 --top rouen_che_tb \
	$(addprefix -v ,$(SPARES_BENCH_CELLS) $(SPARES_BENCH_SRAM_MODEL)) -I $(SPARES_SRC)/tb $(1) $(2)
