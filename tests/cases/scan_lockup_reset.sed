# Hold the lockup latch in reset
/ scan_lockup_[0-9]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b0)/
