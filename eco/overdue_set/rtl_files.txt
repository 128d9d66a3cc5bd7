rtl/che_sync.sv
rtl/che_reset_sync.sv
rtl/che_clock_gate.sv
rtl/che_sram_512x64.sv
rtl/che_sram_512x32.sv
rtl/che_mbist_collar.sv
rtl/che_cmac.sv
rtl/che_lane.sv
rtl/che_rotator.sv
rtl/che_capture.sv
rtl/che_sample_mem.sv
rtl/che_correlator.sv
rtl/che_tracker.sv
rtl/che_matrix.sv
rtl/che_jd_port.sv
rtl/che_regs.sv
rtl/che_reg_cdc.sv
rtl/che_sequencer.sv
rtl/che_mbist.sv
rtl/che_metal_tie.sv
rtl/che_revision.sv
rtl/rouen_che.sv
