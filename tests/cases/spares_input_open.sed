# Leave input B of spare_41_nand2_0 open
s/ ( spare_41_nand2_0 B )//
