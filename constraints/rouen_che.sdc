# Rouen-CHE clocks and ports

# Mode
# shift.sdc sets shift to 1 before it reads this file. Everything else reads the functional clocks.
if {![info exists shift]} {
    set shift 0
}
set core_period [expr {$shift ? 40.0 : 8.138}]
set reg_period [expr {$shift ? 40.0 : 38.4615}]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register-port clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
# The library counts capacitance in pF, so 0.020 is the 20 fF load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set strobe_input [get_ports slot_strobe]
set jd_inputs [get_ports {jd_addr[*] jd_valid jd_matrix_done}]
set jd_outputs [get_ports {jd_ready jd_rdata[*] jd_rvalid jd_matrix_ready}]
set tc_outputs [get_ports {tc_value[*] tc_valid}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Budgets from the mean clock arrival
# The helper comes with the sign-off command. SIGNOFF_HOME names its install folder, /opt/signoff by default.
if {[info exists ::env(SIGNOFF_HOME)]} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_home /opt/signoff
}
source [file join $signoff_home sdc.tcl]
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

if {!$shift} {
    # Sample port
    set_input_delay {*}$core_outside -max 3.7 $sample_inputs
    set_input_delay {*}$core_outside -min 0.0 $sample_inputs

    # Slot strobe
    set_input_delay {*}$core_outside -max 4.0 $strobe_input
    set_input_delay {*}$core_outside -min 0.0 $strobe_input

    # Joint-detection port
    set_input_delay {*}$core_outside -max 3.3 $jd_inputs
    set_input_delay {*}$core_outside -min 0.0 $jd_inputs
    set_output_delay {*}$core_outside -max 3.3 $jd_outputs
    set_output_delay {*}$core_outside -min 0.0 $jd_outputs

    # Timing correction
    set_output_delay {*}$core_outside -max 4.0 $tc_outputs
    set_output_delay {*}$core_outside -min 0.0 $tc_outputs

    # Register port
    set_input_delay {*}$reg_outside -max 15.4 $reg_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
    set_output_delay {*}$reg_outside -max 15.4 $reg_outputs
    set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
} else {
    # Functional ports in shift
    # The tester drives every input from its shift clock, and scan_en low lets the functional inputs into the flops
    # for a capture cycle. They take the tester budget of the scan inputs, each against the clock of its flops.
    set_input_delay {*}$core_outside -max 10.0 [concat $sample_inputs $strobe_input $jd_inputs]
    set_input_delay {*}$core_outside -min 0.0 [concat $sample_inputs $strobe_input $jd_inputs]
    set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
    # The tester reads no functional output, so bound their paths by one shift period
    set_max_delay $core_period -ignore_clock_latency -to [concat $jd_outputs $tc_outputs $reg_outputs]
}

# Resets
# Both resets are asserted asynchronously and released through their synchronizers. Bound their wires by one core
# period and leave removal to the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Unit paths
# Synthesis keeps each unit as a module and names inner cells with a slash. The flat netlist joins them with a dot.
set unit_separator [expr {[llength [get_cells -quiet u_reg_cdc.*]] ? "." : "/"}]
proc unit_cells {unit patterns} {
    get_cells [lmap pattern $patterns {string cat $unit $::unit_separator $pattern}]
}

# Register-port crossing
# In shift the tester drives both clock ports from one clock and captures through these paths, so they are timed
# there like any path of that clock, setup and hold. The exceptions below hold in function alone.
set reg_to_core [unit_cells u_reg_cdc {request$* reg_up$* hold_*}]
set core_to_reg [unit_cells u_reg_cdc {core_ack$* core_up$* core_rdata*}]

if {!$shift} {
    # Register side to core
    # The core reads the request and the register side's reset state through two-flop synchronizers, and the held
    # address and write data only two core edges after it has seen the request. One core period bounds them all.
    set_max_delay $core_period -ignore_clock_latency -from $reg_to_core -to [get_clocks clk_core]
    # The clocks are asynchronous, so these paths have no hold relation
    set_false_path -hold -from $reg_to_core -to [get_clocks clk_core]

    # Core to register side
    # The register side reads the acknowledge and the core's reset state through two-flop synchronizers, and the
    # held read data only after it has seen the acknowledge. One core period bounds them all.
    set_max_delay $core_period -ignore_clock_latency -from $core_to_reg -to [get_clocks clk_reg]
    # The clocks are asynchronous, so these paths have no hold relation
    set_false_path -hold -from $core_to_reg -to [get_clocks clk_reg]
}

# Stall and sample fan-out
# The stall and run enables must reach every lane, ring and data-out gate in the cycle after the write request, and
# the sample word every lane quad's distribution register. They are reported as one group.
group_path -name stall_fanout -from [concat [unit_cells u_sample_mem stall_q*] [unit_cells u_correlator run_q*]]
# Sample fan-out into the lane quads
group_path -name stall_fanout -to [unit_cells u_correlator g_quad*dist_q*]

# Scan chains
# Stitching adds the chains after placement, with a lockup latch where one chain passes from the register-port flops
# into core flops. The chain constraints apply once those latches exist.
set lockup_latches [all_registers -level_sensitive -cells]
set stitched [expr {[llength $lockup_latches] > 0}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Tester budget in shift
# Both clock ports take the tester's shift clock, so clk_core's mean arrival stands for either. scan_en is timed
# like a chain input, which covers every scan-multiplexer select and clock-gate test enable at the shift period.
if {$shift} {
    set_input_delay {*}$core_outside -max 10.0 [concat $scan_inputs [get_ports scan_en]]
    set_input_delay {*}$core_outside -min 0.0 [concat $scan_inputs [get_ports scan_en]]
    set_output_delay {*}$core_outside -max 10.0 $scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}

if {$stitched && !$shift} {
    # Scan has no functional budget, so bound the chain inputs by one core period
    set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
    # Bound the chain outputs likewise
    set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
}

# Scan hand-over between the clocks
# Shift mode times the lockup latch's hand-over under the tester's common clock. At the functional periods the two
# clocks are asynchronous and the path carries nothing while scan_en is low, so bound it like the register-port
# crossing.
if {$stitched && !$shift} {
    # Lockup latches into the core flops, bounded like a crossing
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
}
