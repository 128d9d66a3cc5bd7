# Macro placement

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAMs by name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set macros {}
foreach {role pattern edge} $macro_places {
    set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "$role: [llength $found] macros match $pattern"
    }
    dict set macros $role [$block findInst [lindex $found 0]]
}
if {[llength $srams] != [dict size $macros]} {
    error "[llength $srams] macros in the netlist, [dict size $macros] placed by the settings"
}

# Place them flush with the core edges
# The north row runs west to east in the settings' order with R0, so its pins
# face south. The others are mirrored (MX) so that theirs face north.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_x [$core xMin]
foreach {role pattern edge} $macro_places {
    set inst [dict get $macros $role]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $edge {
        north {
            set x $north_x
            set y [expr {[$core yMax] - $height}]
            set orient R0
            set north_x [expr {$north_x + $width + round($macro_gap * $dbu)}]
        }
        south_west {
            set x [$core xMin]
            set y [$core yMin]
            set orient MX
        }
        south_east {
            set x [expr {[$core xMax] - $width}]
            set y [$core yMin]
            set orient MX
        }
        east {
            set x [expr {[$core xMax] - $width}]
            set y [expr {[$core yMin] + round($comb_mem_height * $dbu / $row_height) * $row_height}]
            set orient MX
        }
        default {
            error "$role: unknown edge $edge"
        }
    }
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Keep cells off the macros
set halo [expr {round($macro_halo * $dbu)}]
dict for {role inst} $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the cells at the inner macro corners
# Global routing overflowed by one track where the halo corners of sample
# bank 0 and the combined memory meet the supply via stacks. A partial
# blockage around each corner that faces the core keeps the pins there sparse.
set corner [expr {round($corner_blockage * $dbu)}]
dict for {role inst} $macros {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
            if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} continue
            set blockage [odb::dbBlockage_create $block [expr {$x - $corner}] [expr {$y - $corner}] \
                [expr {$x + $corner}] [expr {$y + $corner}]]
            $blockage setMaxDensity $corner_density
        }
    }
}

# Check the macros
set grid [[$db getTech] getManufacturingGrid]
set faults {}
set boxes {}
dict for {role inst} $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-10s %-36s %9.3f %9.3f %s" $role $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
}

save_stage macros
