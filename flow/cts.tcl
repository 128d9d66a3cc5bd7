# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners place

read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# Every port that switches gets a buffer of its own, and repair then sizes
# it and buffers its fan-out.
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Move the engine gate to the clock port
# Placement leaves it among the lanes. Next to clk_core, the engine branch
# starts at the root like the free branch.
set gate [$block findInst $engine_gate]
if {$gate eq "NULL"} {
    error "no instance $engine_gate"
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set gate_x [expr {double([$port_box xMax]) / $dbu + $engine_gate_distance}]
set gate_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
place_inst -name $engine_gate -location [list $gate_x $gate_y]
detailed_placement
puts "engine gate at [lmap value [$gate getLocation] {expr {double($value) / $dbu}}]"

# Build the trees
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
report_cts

# Budget the ports from the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the trees and slack
set dir $flow_dir/cts
file mkdir $dir
report_clock_latency -digits 3
report_corners $dir/timing_summary.rpt
check_sram_clocks $dir/sram_clocks.rpt

save_stage cts
