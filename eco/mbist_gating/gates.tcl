# Clock gating ECO: gates at the units' taps

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] gating_common.tcl]

puts "== open the routed 1.1 database $::env(ECO_START)"
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
index_design

# Clear the 1.1 repair's keep marks, which the later stages set again
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Record every 1.1 cell and net, so that later stages lock them
set out [open $flow_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $out [$inst getName]
}
close $out
set out [open $flow_dir/start_nets.txt w]
foreach net [$block getNets] {
    puts $out [$net getName]
}
close $out
lock_start_cells
close [open $flow_dir/removed_stages.txt w]

# Time the 1.1 trees on global routes
follow_edits
estimate_parasitics -global_routing
set before [unit_latencies]
dict for {unit item} $before {
    puts [format "%s: %d registers, 1.1 latency %.3f ns slow, %.3f ns fast on global routes" $unit \
        [lindex $item 2] [lindex $item 0] [lindex $item 1]]
}

# Copy the enable cones and make the gates
set created_cells 0
set created_nets 0
proc eco_cell {name master pins} {
    set inst [new_instance $name $master]
    foreach {pin ref} $pins {
        connect_pin $inst $pin [resolve $ref]
    }
    incr ::created_cells
}

set gates {}
proc gating_gate {unit name master enable} {
    set inst [new_instance $name $master]
    connect_pin $inst GATE [resolve $enable]
    dict set ::gates $unit $inst
    incr ::created_cells
}

puts "== read $::env(ECO_EDITS)"
source $::env(ECO_EDITS)
if {[lsort [dict keys $gates]] ne [lsort $gating_units]} {
    error "the edits give gates for [dict keys $gates]"
}

# Put each gate at its unit's tap, ahead of the delay stages
# The gate's clock pin takes the tap net and its output drives what the tap
# drove in 1.1, so that the wire from the tap to the unit stops with the tree.
set enable_root [port_load_net [[$block findBTerm scan_en] getNet]]
set free_root [port_load_net [[$block findBTerm clk_core] getNet]]
set engine_root [[[find_instance u_engine_gate.u_cell] findITerm GCLK] getNet]
set free_levels [clock_levels $free_root]
dict for {unit gate} $gates {
    set chain [unit_chain $unit]
    set first [lindex $chain 0]
    set tap [[$first findITerm A] getNet]
    set net [odb::dbNet_create $block gating.clock_net.$unit]
    $net setSigType CLOCK
    [$first findITerm A] disconnect
    connect_pin $first A $net
    connect_pin $gate GCLK $net
    connect_pin $gate CLK $tap
    lassign [centre [[driver_of $tap] getInst]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_net [tree_net $enable_root $x $y]
    if {$scan_net eq ""} {
        error "$unit: no net of the scan-enable tree has room"
    }
    connect_pin $gate SCE $scan_net
    set branch [expr {[dict exists $free_levels $tap] ? "free" : "engine"}]
    dict set branches $unit $branch
    puts "$unit: gate on [$tap getName] ($branch branch) ahead of [expr {[llength $chain] - 1}] delay stages,\
        test enable from [$scan_net getName]"
}

# Place the enable cells beside what they connect
# The fillers make way for the new cells first.
seed_new_cells
remove_fillers
detailed_placement
set result [follow_edits]
puts "placement and global route: $result"
estimate_parasitics -global_routing

# Bring each unit back to its 1.1 latency, on global routes
set reference {}
dict for {unit item} $before {
    dict set reference $unit [lindex $item 0]
}
source [file join [file dirname [info script]] tune.tcl]

# Report the latencies
set after [unit_latencies]
dict for {unit item} $after {
    lassign $item slow fast
    lassign [dict get $before $unit] slow_before fast_before
    puts [format "%s: gate on %s, %+.3f ns slow, %+.3f ns fast from 1.1 on global routes" $unit \
        [[[[dict get $gates $unit] findITerm CLK] getNet] getName] [expr {$slow - $slow_before}] [expr {$fast - $fast_before}]]
}
puts "copied cells: $created_cells, delay stages removed: [llength $removed_stages]"
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
check_start_cells
save_stage gates
