# Overdue set ECO: hold in shift mode, antennas and fillers

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. spares spares_common.tcl]
open_corners wires
set block [ord::get_db_block]
lock_start_cells

# Read the shift constraints
# In shift both clock ports take the tester's clock, and the register-port
# crossing is timed as paths of that clock. Layout reads the functional
# clocks everywhere else, so this stage checks and repairs hold in shift.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

# Let hold repair buffer any net
# The earlier stages' keep marks go. The 1.3.1 cells stay locked in place,
# and hold repair resizes no cell.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $start_cells [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
keep_spares

set dir $flow_dir/route
file mkdir $dir
follow_edits

# Report the crossing's paths at both corners
set reg_to_core [get_cells {u_reg_cdc.request$* u_reg_cdc.reg_up$* u_reg_cdc.hold_*}]
set core_to_reg [get_cells {u_reg_cdc.core_ack$* u_reg_cdc.core_up$* u_reg_cdc.core_rdata*}]
proc crossing_hold {file} {
    set out [open $file w]
    foreach {name from clock} [list "register side to core" $::reg_to_core clk_core \
            "core to register side" $::core_to_reg clk_reg] {
        foreach corner {slow fast} {
            set paths [find_timing_paths -path_delay min -from $from -to [get_clocks $clock] -corner $corner \
                -group_path_count 5000 -endpoint_path_count 1]
            set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
            set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
            puts $out [format "%-22s %-5s endpoints %5d hold wns %8.3f failing %d" $name $corner \
                [llength $slacks] [lindex $slacks 0] $failing]
        }
    }
    close $out
    puts [exec cat $file]
}

corner_parasitics $dir
report_corners $dir/timing_before_repair.rpt
crossing_hold $dir/crossing_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end \
    > $dir/hold_before_repair.rpt

# Repair hold on the extracted layout
# Setup in shift has the tester's period in hand, and the function's bounds
# on these paths are checked again at extraction, so hold may take setup.
lassign [split $route_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $dir/drc.rpt]
for {set round 1} {$round <= 3} {incr round} {
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    puts [format "round %d: hold %.3f ns in shift on extracted parasitics" $round $hold]
    if {$hold >= 0.0} break
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
    set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $extraction_rules]]
    puts "round $round, detailed route: $result"
    corner_parasitics $dir
}
report_corners $dir/timing_summary.rpt
crossing_hold $dir/crossing.rpt

set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Repair antennas on the new wires
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set result [follow_edits -detailed -route_args $route_args]
    puts "detailed route after antenna repair: $result"
    set antennas [check_antennas -report_file $dir/antenna.rpt]
    puts "antenna violations: $antennas"
}

# Fill the rows and give the 1.3.1 cells their status back
# The spares and the METAL pairs stay fixed, and no cell keeps a keep mark,
# since a later clock tree build stops on a dont_touch flop.
filler_placement $fill_cells
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[is_kept_new $name]} {
        $inst setPlacementStatus FIRM
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
check_supplies
check_placement -verbose
check_start_cells
save_stage route def
