# Rouen-CHE func-mode constraints, written by flow/handoff.tcl
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design rouen_che
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 8.1380 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.24414 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_reg -period 38.4615 [get_ports {clk_reg}]
set_clock_uncertainty -setup 1.153845 clk_reg
set_clock_uncertainty -hold 0.0500 clk_reg
set_propagated_clock [get_clocks {clk_reg}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[0]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[10]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[1]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[2]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[3]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[4]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[5]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[6]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[7]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[8]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[9]}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_matrix_done}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_matrix_done}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_valid}]
set_input_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[12]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[13]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[14]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[15]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_write}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {slot_strobe}]
set_input_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {slot_strobe}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[0]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[10]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[11]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[12]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[13]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[14]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[15]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[16]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[17]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[18]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[19]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[1]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[20]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[21]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[22]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[23]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[24]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[25]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[26]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[27]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[28]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[29]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[2]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[30]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[31]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[32]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[33]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[34]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[35]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[36]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[37]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[38]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[39]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[3]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[40]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[41]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[42]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[43]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[44]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[45]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[46]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[47]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[48]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[49]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[4]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[50]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[51]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[52]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[53]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[54]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[55]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[56]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[57]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[58]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[59]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[5]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[60]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[61]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[62]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[63]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[6]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[7]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[8]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[9]}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_valid}]
set_input_delay 3.7000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {smp_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_matrix_ready}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_matrix_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[0]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[10]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[11]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[12]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[13]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[14]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[15]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[16]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[17]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[18]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[19]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[1]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[20]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[21]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[22]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[23]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[24]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[25]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[26]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[27]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[28]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[29]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[2]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[30]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[31]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[32]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[33]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[34]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[35]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[36]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[37]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[38]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[39]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[3]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[40]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[41]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[42]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[43]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[44]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[45]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[46]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[47]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[48]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[49]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[4]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[50]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[51]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[52]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[53]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[54]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[55]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[56]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[57]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[58]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[59]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[5]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[60]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[61]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[62]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[63]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[6]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[7]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[8]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[9]}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_ready}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rvalid}]
set_output_delay 3.3000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {jd_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 15.4000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_cdc.rdata_q[10]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_valid}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[0]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[10]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[11]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[12]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[13]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[14]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[15]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[1]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[2]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[3]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[4]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[5]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[6]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[7]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[8]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[9]}]
set_output_delay 4.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.g_lane[0].u_lane.shadow_q[102]$_DFF_P_/CLK}] [get_ports {tc_value[9]}]
group_path -name stall_fanout\
    -from [list [get_cells {u_correlator.run_q[0]$_DFF_PP0_}]\
           [get_cells {u_correlator.run_q[1]$_DFF_PP0_}]\
           [get_cells {u_correlator.run_q[2]$_DFF_PP0_}]\
           [get_cells {u_sample_mem.stall_q[0]$_DFF_PP0_}]\
           [get_cells {u_sample_mem.stall_q[1]$_DFF_PP0_}]\
           [get_cells {u_sample_mem.stall_q[2]$_DFF_PP0_}]\
           [get_cells {u_sample_mem.stall_q[3]$_DFF_PP0_}]]
group_path -name stall_fanout\
    -to [list [get_cells {u_correlator.g_quad[0].dist_q[0]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[10]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[11]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[12]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[13]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[13]$_DFF_P__3130}]\
           [get_cells {u_correlator.g_quad[0].dist_q[14]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[15]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[16]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[17]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[18]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[18]$_DFF_P__3135}]\
           [get_cells {u_correlator.g_quad[0].dist_q[19]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[19]$_DFF_P__3136}]\
           [get_cells {u_correlator.g_quad[0].dist_q[1]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[20]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[21]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[22]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[23]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[24]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[25]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[26]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[27]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[28]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[29]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[29]$_DFF_P__3147}]\
           [get_cells {u_correlator.g_quad[0].dist_q[2]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[30]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[31]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[31]$_DFF_P__3150}]\
           [get_cells {u_correlator.g_quad[0].dist_q[32]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[33]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[34]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[35]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[36]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[36]$_DFF_P__3155}]\
           [get_cells {u_correlator.g_quad[0].dist_q[37]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[38]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[39]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[39]$_DFF_P__3158}]\
           [get_cells {u_correlator.g_quad[0].dist_q[3]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[40]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[41]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[42]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[43]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[44]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[45]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[46]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[47]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[48]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[49]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[4]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[4]$_DFF_P__3170}]\
           [get_cells {u_correlator.g_quad[0].dist_q[50]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[51]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[52]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[53]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[54]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[55]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[56]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[56]$_DFF_P__3177}]\
           [get_cells {u_correlator.g_quad[0].dist_q[57]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[57]$_DFF_P__3178}]\
           [get_cells {u_correlator.g_quad[0].dist_q[58]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[59]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[5]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[60]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[61]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[62]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[63]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[63]$_DFF_P__3185}]\
           [get_cells {u_correlator.g_quad[0].dist_q[6]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[7]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[8]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[0].dist_q[9]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[0]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[10]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[11]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[12]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[13]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[14]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[15]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[16]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[17]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[18]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[19]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[1]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[20]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[21]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[22]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[23]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[24]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[25]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[26]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[27]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[28]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[29]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[2]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[30]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[31]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[32]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[33]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[34]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[34]$_DFF_P__3218}]\
           [get_cells {u_correlator.g_quad[1].dist_q[35]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[36]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[37]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[38]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[39]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[3]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[40]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[41]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[42]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[43]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[44]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[45]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[46]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[46]$_DFF_P__3231}]\
           [get_cells {u_correlator.g_quad[1].dist_q[47]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[48]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[49]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[4]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[50]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[51]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[52]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[52]$_DFF_P__3238}]\
           [get_cells {u_correlator.g_quad[1].dist_q[53]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[54]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[54]$_DFF_P__3240}]\
           [get_cells {u_correlator.g_quad[1].dist_q[55]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[56]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[56]$_DFF_P__3242}]\
           [get_cells {u_correlator.g_quad[1].dist_q[57]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[58]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[58]$_DFF_P__3244}]\
           [get_cells {u_correlator.g_quad[1].dist_q[59]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[5]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[60]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[61]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[62]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[63]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[6]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[7]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[8]$_DFF_P_}]\
           [get_cells {u_correlator.g_quad[1].dist_q[9]$_DFF_P_}]]
set_max_delay -ignore_clock_latency\
    -from [get_cells {scan_lockup_6}]\
    -to [get_clocks {clk_core}] 8.1380
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_reg_cdc.core_ack$_DFFE_PP0P_}]\
           [get_cells {u_reg_cdc.core_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[15]$_DFFE_PP__6784}]\
           [get_cells {u_reg_cdc.core_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[22]$_DFFE_PP__6792}]\
           [get_cells {u_reg_cdc.core_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[30]$_DFFE_PP__6801}]\
           [get_cells {u_reg_cdc.core_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[4]$_DFFE_PP__6804}]\
           [get_cells {u_reg_cdc.core_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[6]$_DFFE_PP__6806}]\
           [get_cells {u_reg_cdc.core_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_up$_DFF_PP0_}]]\
    -to [get_clocks {clk_reg}] 8.1380
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_reg_cdc.hold_addr[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[11]$_DFFE_PP__6813}]\
           [get_cells {u_reg_cdc.hold_addr[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[4]$_DFFE_PP__6821}]\
           [get_cells {u_reg_cdc.hold_addr[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[19]$_DFFE_PP__6837}]\
           [get_cells {u_reg_cdc.hold_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[25]$_DFFE_PP__6844}]\
           [get_cells {u_reg_cdc.hold_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[3]$_DFFE_PP__6852}]\
           [get_cells {u_reg_cdc.hold_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[4]$_DFFE_PP__6853}]\
           [get_cells {u_reg_cdc.hold_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_write$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_write$_DFFE_PP__6859}]\
           [get_cells {u_reg_cdc.reg_up$_DFF_PP0_}]\
           [get_cells {u_reg_cdc.reg_up$_DFF_PP0__6892}]\
           [get_cells {u_reg_cdc.request$_DFFE_PP0P_}]]\
    -to [get_clocks {clk_core}] 8.1380
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_reg_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]] 8.1380
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]] 8.1380
set_false_path -hold\
    -from [list [get_cells {scan_lockup_6}]\
           [get_cells {u_reg_cdc.hold_addr[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[11]$_DFFE_PP__6813}]\
           [get_cells {u_reg_cdc.hold_addr[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[4]$_DFFE_PP__6821}]\
           [get_cells {u_reg_cdc.hold_addr[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_addr[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[19]$_DFFE_PP__6837}]\
           [get_cells {u_reg_cdc.hold_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[25]$_DFFE_PP__6844}]\
           [get_cells {u_reg_cdc.hold_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[3]$_DFFE_PP__6852}]\
           [get_cells {u_reg_cdc.hold_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[4]$_DFFE_PP__6853}]\
           [get_cells {u_reg_cdc.hold_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_write$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.hold_write$_DFFE_PP__6859}]\
           [get_cells {u_reg_cdc.reg_up$_DFF_PP0_}]\
           [get_cells {u_reg_cdc.reg_up$_DFF_PP0__6892}]\
           [get_cells {u_reg_cdc.request$_DFFE_PP0P_}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [list [get_cells {u_reg_cdc.core_ack$_DFFE_PP0P_}]\
           [get_cells {u_reg_cdc.core_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[15]$_DFFE_PP__6784}]\
           [get_cells {u_reg_cdc.core_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[22]$_DFFE_PP__6792}]\
           [get_cells {u_reg_cdc.core_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[30]$_DFFE_PP__6801}]\
           [get_cells {u_reg_cdc.core_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[4]$_DFFE_PP__6804}]\
           [get_cells {u_reg_cdc.core_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[6]$_DFFE_PP__6806}]\
           [get_cells {u_reg_cdc.core_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_reg_cdc.core_up$_DFF_PP0_}]]\
    -to [get_clocks {clk_reg}]
set_false_path -hold\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_reg_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {jd_matrix_ready}]
set_load -pin_load 0.0200 [get_ports {jd_ready}]
set_load -pin_load 0.0200 [get_ports {jd_rvalid}]
set_load -pin_load 0.0200 [get_ports {reg_ack}]
set_load -pin_load 0.0200 [get_ports {tc_valid}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[63]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[62]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[61]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[60]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[59]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[58]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[57]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[56]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[55]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[54]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[53]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[52]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[51]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[50]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[49]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[48]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[47]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[46]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[45]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[44]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[43]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[42]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[41]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[40]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[39]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[38]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[37]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[36]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[35]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[34]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[33]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[32]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {jd_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {reg_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_load -pin_load 0.0200 [get_ports {tc_value[15]}]
set_load -pin_load 0.0200 [get_ports {tc_value[14]}]
set_load -pin_load 0.0200 [get_ports {tc_value[13]}]
set_load -pin_load 0.0200 [get_ports {tc_value[12]}]
set_load -pin_load 0.0200 [get_ports {tc_value[11]}]
set_load -pin_load 0.0200 [get_ports {tc_value[10]}]
set_load -pin_load 0.0200 [get_ports {tc_value[9]}]
set_load -pin_load 0.0200 [get_ports {tc_value[8]}]
set_load -pin_load 0.0200 [get_ports {tc_value[7]}]
set_load -pin_load 0.0200 [get_ports {tc_value[6]}]
set_load -pin_load 0.0200 [get_ports {tc_value[5]}]
set_load -pin_load 0.0200 [get_ports {tc_value[4]}]
set_load -pin_load 0.0200 [get_ports {tc_value[3]}]
set_load -pin_load 0.0200 [get_ports {tc_value[2]}]
set_load -pin_load 0.0200 [get_ports {tc_value[1]}]
set_load -pin_load 0.0200 [get_ports {tc_value[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
