# Final layout

source [file join [file dirname [info script]] common.tcl]
open_stage route

# Check the routed layout
set dir $flow_dir/final
file mkdir $dir
check_placement -verbose
check_antennas -report_file $dir/antenna.rpt
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the netlist without fill
write_verilog -remove_cells $fill_cells $dir/$design.v
report_design_area
report_cell_usage -file $dir/cells.rpt

save_stage final def
