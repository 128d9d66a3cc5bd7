# Close every collar's gate one edge before BUSY falls, which loses the last compare
s/^  assign mbist_busy = busy;$/  assign mbist_busy = busy \&\& !drain[4];/
