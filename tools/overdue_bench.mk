# Simulator command of the overdue set bench

# Simulate the bench on a source tree with the testbench's SRAM model
# $(1) is the tree, $(2) the plusargs. The simulator exits 0 on a BENCH FAIL line, so the caller judges the log.
overdue_bench_files = $(addprefix $(1)/,$(shell cat eco/overdue_set/rtl_files.txt)) \
	$(addprefix $(1)/tb/,che_tb_pkg.sv che_port_monitor.sv rouen_che_tb.sv)
overdue_bench_sim = $(SIM) -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --top rouen_che_tb \
	$(addprefix -v ,$(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS)) $(1)/tb/che_sram_model.sv) \
	-I $(1)/tb $(call overdue_bench_files,$(1)) $(2)
