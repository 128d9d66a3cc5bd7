# Overdue set ECO: detailed routing and repair in function

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. spares spares_common.tcl]
open_corners repair
set block [ord::get_db_block]
lock_start_cells

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
keep_start_design
keep_spares
set dir $flow_dir/wires
file mkdir $dir

# Route the nets that changed
lassign [split $route_layers -] bottom_layer top_layer
set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -output_drc $dir/drc.rpt]]
puts "detailed route: $result"

# Repair on extracted parasitics
# Each round extracts as the final stage does, with the slow corner's
# capacitance scaled up, repairs the new paths and routes the changes.
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
for {set round 1} {$round <= 5} {incr round} {
    corner_parasitics $dir
    set setup [worst_slack -max -corner slow]
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                      [sta::max_fanout_violation_count]}]
    puts [format "round %d: setup %.3f ns, hold %.3f ns, %d pins over a limit on extracted parasitics" \
        $round $setup $hold $limits]
    if {$setup >= 0.2 && $hold >= 0.0 && !$limits} break
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    set result [follow_edits -detailed -route_args $route_args \
        -extract_args [list -ext_model_file $extraction_rules]]
    puts "round $round, detailed route: $result"
}
corner_parasitics $dir
puts [format "after repair: setup %.3f ns, hold %.3f ns on extracted parasitics" [worst_slack -max -corner slow] \
    [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
puts [exec cat $dir/limits.rpt]

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Repair antennas on the new wires
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -output_drc $dir/drc_antenna.rpt]]
    puts "detailed route after antenna repair: $result"
    set antennas [check_antennas -report_file $dir/antenna.rpt]
    puts "antenna violations: $antennas"
}

check_start_cells
save_stage wires
