# Take the test clock of impulse-response bank 1 off its A_CLK net
s/ ( u_ir_bank1\.u_macro A_BIST_CLK )//
