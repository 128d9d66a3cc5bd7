# Rouen-CHE scan shift mode

set shift 1

# Scan on
# The tester holds scan_mode high for the whole test. scan_en stays free, so that its network is timed against the
# tester budget at the shift period.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rouen_che.sdc]
