# Drop the row of spare_44_flop from the table of used spares
/^spare\tspare_44_flop\t/d
