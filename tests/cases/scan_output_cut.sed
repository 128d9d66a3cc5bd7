# Cut scan_out[3] from its chain
s/\.\([A-Z_]*\)(scan_out\[3\])/.\1(scan_out_cut)/
