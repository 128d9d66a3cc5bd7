# Detailed routing and fill

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners global_route

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set dir $flow_dir/route
file mkdir $dir

# Route
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Check antennas
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "antenna violations: $antennas"

# Fill the rows
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

save_stage route
