# Power activity runs of the memory-test ECO

# Simulate the 1.1 netlist with the testbench's SRAM model
# The model stands in for the kit's SRAM views, as in the 1.1 sign-off, while the cells keep the kit's models. It is
# read as a library like the kit's views, so that the macros stay leaf cells and the activity holds only the
# netlist's own nets. Read as a source file, it adds the model's inner nets, which the activity reader refuses. The
# other options are those of the 1.0 activity runs.
ECO_SIM_CELLS := $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
ECO_SRAM_MODEL := $(ECO_SRC)/tb/che_sram_model.sv
ECO_POWER_SIM = $(SIM) -nospecify --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) --seed 1 --top rouen_che_tb \
	--top power_phases $(addprefix -v ,$(ECO_SIM_CELLS) $(ECO_SRAM_MODEL)) -I $(ECO_SRC)/tb
