# TC_NEW ECO: database of the wired layout

source [file join [file dirname [info script]] .. .. flow common.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(WIRED_DEF)
read_libraries
set block [ord::get_db_block]

# Set the layers' resistance as the 1.0 stages stored it in their databases
# The technology comes from the LEF here, and the extraction takes via and
# wire resistance from it.
source $rc_script

# Check the wired layout as the 1.3 stages do
global_connect
check_supplies
check_placement -verbose
save_stage route
