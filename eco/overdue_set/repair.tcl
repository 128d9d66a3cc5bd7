# Overdue set ECO: repair the new paths

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. spares spares_common.tcl]
open_corners edits
set block [ord::get_db_block]
lock_start_cells

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

keep_start_design
keep_spares

set dir $flow_dir/repair
file mkdir $dir
follow_edits
estimate_parasitics -global_routing
report_corners $dir/timing_before_repair.rpt

# Repair fanout, slew and capacitance, then setup and hold
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set result [follow_edits]
puts "placement and global route after repair: $result"

estimate_parasitics -global_routing
report_corners $dir/timing_summary.rpt
check_start_cells
save_stage repair
