# Take u_regs.g_code[0].word[30] off scan chain 4 and join its neighbours
# Tie the flop's scan input low and feed the next flop from the one before, in a netlist
/ \\u_regs\.g_code\[0\]\.word\[30\]\$_DFF_PP0_  (/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
/ \\u_regs\.g_code\[2\]\.word\[27\]\$_DFF_PP0_  (/,/;/s/\.SCD([^)]*)/.SCD(\\u_regs.g_code[2].word[30] )/

# Do the same in a DEF
/^ *- u_regs\.g_code\\\[2\\\]\.word\\\[30\\\] /s/( u_regs\.g_code\\\[0\\\]\.word\\\[30\\\]\$_DFF_PP0_ SCD )/( u_regs.g_code\\[2\\].word\\[27\\]$_DFF_PP0_ SCD )/
/^ *- u_regs\.g_code\\\[0\\\]\.word\\\[30\\\] /s/ ( u_regs\.g_code\\\[2\\\]\.word\\\[27\\\]\$_DFF_PP0_ SCD )//
