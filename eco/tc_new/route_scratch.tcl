# TC_NEW ECO: routing of the changed nets alone

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $thread_count
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set dir $::env(SCRATCH_DIR)

# Take the nets to route from the plan
# A net that keeps its wires is special there, with its wires as special
# shapes. It is made regular again so that the router joins its new pins to
# the anchor pin beside those shapes.
set to_route {}
set file [open $::env(ROUTE_PLAN)]
foreach line [split [read $file] "\n"] {
    if {[llength [split [string trim $line]]] < 2 || [string match #* $line]} continue
    set name [string map {\\ {}} [lindex [split $line] 1]]
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "the scratch layout has no net $name"
    }
    $net clearSpecial
    dict set to_route $name 1
}
close $file

# Check that every other net is held
set held 0
foreach net [$block getNets] {
    if {[dict exists $to_route [string map {\\ {}} [$net getName]]]} continue
    if {![$net isSpecial]} {
        error "net [$net getName] is neither held nor in the plan"
    }
    incr held
}
puts "scratch routing: [dict size $to_route] nets to route, $held held"

# Route on Metal1 to Metal3 alone
set_routing_layers -signal $::env(ROUTE_LAYERS)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
global_route -guide_file $dir/route.guide -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt -output_guide_coverage $dir/coverage.csv
puts "router violations: [detailed_route_num_drvs]"
write_def $dir/scratch_routed.def
