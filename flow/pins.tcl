# Pin placement

source [file join [file dirname [info script]] common.tcl]
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]

# Expand bus ranges and patterns, most significant bit first
proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            set found [lsort -dictionary -decreasing [lsearch -all -inline -glob $::ports $pattern]]
            if {![llength $found]} {
                error "no port matches $pattern"
            }
            lappend names {*}$found
        }
    }
    foreach name $names {
        if {$name ni $::ports} {
            error "no port $name"
        }
    }
    return $names
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}

proc snap {value pitch} {
    expr {floor($value / $pitch) * $pitch}
}

# Place the south field between the sample banks
set south [expand_ports $south_pins]
set west_end [expr {double([[macro_box *u_smp_bank0*] xMax]) / $dbu + $macro_halo}]
set east_end [expr {double([[macro_box *u_smp_bank1*] xMin]) / $dbu - $macro_halo}]
set pitch [snap [expr {($east_end - $west_end) / [llength $south]}] $track_pitch_x]
set x [snap [expr {($west_end + $east_end - $pitch * ([llength $south] - 1)) / 2.0}] $track_pitch_x]
foreach name $south {
    place_pin -pin_name $name -layer $south_pin_layer -pin_size $south_pin_size \
        -location [list $x [expr {[lindex $south_pin_size 1] / 2.0}]]
    set x [expr {$x + $pitch}]
}

# Place the west pins north to south, with the clocks at the middle
set west {}
foreach {group patterns} $west_pin_groups {
    lappend west {*}[expand_ports $patterns]
}
foreach name $ports {
    if {$name ni $south && $name ni $west} {
        error "port $name belongs to no pin group"
    }
}
set middle [snap [expr {double([$die yMax]) / $dbu / 2.0}] $track_pitch_y]
set north_end [expr {double([[macro_box *u_ir_bank0*] yMin]) / $dbu - $macro_halo}]
set south_end [expr {double([[macro_box *u_smp_bank0*] yMax]) / $dbu + $macro_halo}]
set center [lsearch $west clk_core]
set above $center
set below [expr {[llength $west] - 1 - $center}]
set pitch [snap [expr {min(($north_end - $middle) / max($above, 1), ($middle - $south_end) / max($below, 1))}] $track_pitch_y]
set y [expr {$middle + $pitch * $above}]
foreach name $west {
    place_pin -pin_name $name -layer $west_pin_layer -pin_size $west_pin_size \
        -location [list [expr {[lindex $west_pin_size 0] / 2.0}] $y]
    set y [expr {$y - $pitch}]
}

# Check that every port is placed
foreach bterm [$block getBTerms] {
    set status [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}]
    if {![llength $status] || [llength [lsearch -all -inline -not -regexp $status {PLACED|FIRM|LOCKED|COVER}]]} {
        error "port [$bterm getName] is not placed"
    }
}
puts "placed [llength $south] south and [llength $west] west pins"

save_stage pins
