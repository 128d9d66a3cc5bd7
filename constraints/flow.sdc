# Rouen-CHE layout constraints

source [file join [file dirname [info script]] rouen_che.sdc]

# Test ports
# Layout leaves scan_en and scan_mode free, so that repair sees the shift paths and buffers both trees. The minimum
# delays are the tester's, so that hold is repaired as shift mode checks it. The maximum delays only count the
# test ports' paths as timed, since the bounds below are tighter than the tester budget.
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 0.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 0.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Test controls
# Bound scan_en and scan_mode by one core period, which is tighter than the tester needs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# scan_mode is held for the whole test, so it has no hold relation to either clock
set_false_path -hold -from [get_ports scan_mode]

# SRAM inputs
# The SRAMs need 0.37 ns of hold at the fast corner, and extraction takes up to 90 ps of the hold that layout sees
# on the global-route estimate of these paths. Layout therefore repairs them against 0.1 ns more hold uncertainty.
set_clock_uncertainty -hold 0.15 [get_pins *u_macro/A_CLK]
