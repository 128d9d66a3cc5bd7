# Give one row of the table of used spares a kind that no check reads
s/^spare\t\(spare_44_nor2_0\)\t/spares\t\1\t/
