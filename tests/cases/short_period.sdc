# Core clock at a quarter of its period

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Redefine the core clock
create_clock -name clk_core -period 2.0 [get_ports clk_core]
