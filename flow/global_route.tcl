# Global routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners cts

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
set dir $flow_dir/global_route
file mkdir $dir
global_route -congestion_report_file $dir/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_corners $dir/timing_before_repair.rpt
global_route -start_incremental
repair_timing -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt

# Repair antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $dir/antenna.rpt
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -global_routing
report_corners $dir/timing_summary.rpt

save_stage global_route
