# Global-route usage per gcell

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(PICTURE_THREADS)
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach lib $slow_libs {
    read_liberty $lib
}

# Route as the flow's global-route stage does
# The clocks are propagated there, so the constraints take the tree's latencies.
set ::clock_tree_built 1
read_sdc $::env(PICTURE_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Write each gcell's tracks and the tracks taken per layer
# Taken tracks include those under blockages and those that the layer
# adjustments hold back for pin access, as the router counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [split $route_layers -] bottom_layer top_layer
set layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $bottom_layer} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
    if {[$layer getName] eq $top_layer} {
        break
    }
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set out [open $::env(PICTURE_CSV) w]
puts $out [join [concat {x0 y0 x1 y1} [concat {*}[lmap layer $layers {
    set name [$layer getName]:[string index [$layer getDirection] 0]
    list $name:tracks $name:taken}]]] ,]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set row [list [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
            [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}]]
        foreach layer $layers {
            lappend row [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
        }
        puts $out [join $row ,]
    }
}
close $out
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
puts "wrote $::env(PICTURE_CSV): $columns x $rows gcells, [llength $layers] layers"

# Write the route guides
# A guide that spans n gcells along its layer's direction takes one track on
# each of the n - 1 gcell edges between them, which is how the router counts.
set count 0
set out [open $::env(PICTURE_GUIDES) w]
puts $out "layer,x0,y0,x1,y1"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out [join [list [[$guide getLayer] getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}]] ,]
        incr count
    }
}
close $out
puts "wrote $::env(PICTURE_GUIDES): $count guides"
