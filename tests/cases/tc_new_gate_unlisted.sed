# Drop the row of spare_66_nand2_1 from the table of used spares
/^spare\tspare_66_nand2_1\t/d
