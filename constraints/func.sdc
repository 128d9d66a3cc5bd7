# Rouen-CHE functional mode

# Scan off
# The chip holds both test controls low in function.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rouen_che.sdc]
