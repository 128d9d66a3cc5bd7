# Rouen-CHE scan shift mode

set shift 1

# Scan on
# The tester holds both test controls high while it shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rouen_che.sdc]
