# Load the output of spare flop spare_40_flop with spare_40_inv_0
# Add the net in a netlist
s/^\( *sg13g2_sdfrbp_1 spare_40_flop (\)/\1.Q(spare_40_flop_q),\n    /
s/^\( *sg13g2_inv_1 spare_40_inv_0 (\.A(\)spare_40_tie_0)/\1spare_40_flop_q)/

# Add the net in a DEF
/^ *- spare_40_tie_0 /{
  s/ ( spare_40_inv_0 A )//
  i\    - spare_40_flop_q ( spare_40_flop Q ) ( spare_40_inv_0 A ) + USE SIGNAL ;
}
