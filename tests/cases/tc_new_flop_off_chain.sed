# Take spare_44_flop off scan chain 5 and join its neighbours again
# Feed u_reg_cdc.core_rdata[19] from u_reg_cdc.core_rdata[23] and tie the spare flop's scan input low, in a netlist
/ \\u_reg_cdc\.core_rdata\[19\]\$_DFFE_PP_  (/,/;/s/\.SCD([^)]*)/.SCD(\\u_reg_cdc.core_rdata[23] )/
/ spare_44_flop (/,/;/s/\.SCD([^)]*)/.SCD(spare_44_tie_3)/

# Do the same in a DEF
/^ *- u_regs\.tc_new /s/ ( u_reg_cdc\.core_rdata\\\[19\\\]\$_DFFE_PP_ SCD )//
/^ *- u_reg_cdc\.core_rdata\\\[23\\\] /s/( spare_44_flop SCD )/( u_reg_cdc.core_rdata\\[19\\]$_DFFE_PP_ SCD )/
/^ *- spare_44_tie_3 /s/( spare_44_tielo_3 L_LO )/& ( spare_44_flop SCD )/
