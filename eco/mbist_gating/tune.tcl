# Clock gating ECO: bring each unit back to its 1.1 latency
# Sourced by the gates stage with 'reference', each unit's 1.1 latency at
# the slow corner on global routes.

set free_root [port_load_net [[$block findBTerm clk_core] getNet]]
set engine_root [[[find_instance u_engine_gate.u_cell] findITerm GCLK] getNet]
set free_levels [clock_levels $free_root]
set gates {}
set branches {}
foreach unit $gating_units {
    set gate [find_instance $unit.u_test_gate.u_cell]
    dict set gates $unit $gate
    dict set branches $unit [expr {[dict exists $free_levels [[$gate findITerm CLK] getNet]] ? "free" : "engine"}]
}
set release_cells {}
set file [open $::env(ECO_RELEASE_CELLS)]
foreach name [split [string trim [read $file]] \n] {
    dict set release_cells $name 1
}
close $file

# Settings
# The gate adds its own delay, so each unit needs an earlier tap, fewer
# buffers ahead of its tree, or both. The buffers are the 1.1 delay stages
# and the unit's root buffer, which drives a long wire to the first buffer
# of the unit's tree; with the root dropped, the gate sits by that buffer
# and drives it. A 1.0 net is tapped where it passes nearest the buffer
# that the gate drives, at a pin whose arrival is known, and the gate is
# placed there. Each round estimates the settings of every unit still
# outside its window from those arrivals and the buffers' delays, with the
# gate's drive of the wire at gate_wire_delay, tries the best untried one,
# and times all units on global routes. Each unit then keeps the setting
# nearest the middle of its window, a late one before an early one, and a
# unit still outside is brought in by moving its gate along its wire.
set gate_wire_delay 0.6e-3
set tap_reach 300000
set trials 10
set candidates [dict create \
    free [tap_candidates $free_root $release_cells] \
    engine [tap_candidates $engine_root $release_cells]]
puts "tap candidates: [llength [dict get $candidates free]] free, [llength [dict get $candidates engine]] engine"

proc unit_error {unit} {
    set latency [mean_latency [unit_clock_pins $unit] slow]
    expr {$latency - [dict get $::reference $unit]}
}

proc arrival_at {iterm} {
    lindex [clock_arrival [sta_pin $iterm] slow] 1
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Drive the chain from its element at index 'from' and park the buffers ahead of it
proc set_chain {unit from} {
    set chain [dict get $::chains $unit]
    set gate_net [[[dict get $::gates $unit] findITerm GCLK] getNet]
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set input [[lindex $chain $index] findITerm A]
        if {$index < $from} {
            set net $::NULL
        } elseif {$index == $from} {
            set net $gate_net
        } else {
            set net [[[lindex $chain [expr {$index - 1}]] findITerm X] getNet]
        }
        if {[$input getNet] eq $net} continue
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        if {$net ne "NULL"} {
            $input connect $net
        }
    }
}
set NULL NULL

proc set_tap {unit net x y} {
    set gate [dict get $::gates $unit]
    if {[[$gate findITerm CLK] getNet] ne $net} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

proc follow {} {
    detailed_placement
    set result [follow_edits]
    estimate_parasitics -global_routing
    return $result
}

# Map each unit's chain, the delay each buffer takes, and the taps near each
# The chain holds the gate, the 1.1 delay stages, the root buffer and, where
# the root drives one buffer, that buffer.
set chains {}
dict for {unit gate} $gates {
    set chain [unit_chain $unit]
    set root [lindex $chain end]
    set root_loads [lmap iterm [[[$root findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $root_loads] == 1 && [[[lindex $root_loads 0] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
        lappend chain [lindex $root_loads 0]
    }
    dict set chains $unit $chain
    set first [arrival_at [[lindex $chain 1] findITerm A]]
    for {set from 1} {$from < [llength $chain]} {incr from} {
        set element [lindex $chain $from]
        dict set saved $unit $from [expr {[arrival_at [$element findITerm A]] - $first}]
        lassign [centre $element] ex ey

        # Find where each net passes nearest the element
        set points {}
        foreach net [dict get $candidates [dict get $branches $unit]] {
            set nearest ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $gate} continue
                lassign [centre $inst] x y
                set reach [expr {abs($x - $ex) + abs($y - $ey)}]
                if {$nearest eq "" || $reach < [lindex $nearest 0]} {
                    set nearest [list $reach $iterm $x $y]
                }
            }
            if {$nearest eq "" || [lindex $nearest 0] > $tap_reach} continue
            lassign $nearest reach iterm x y
            lappend points [list $net [arrival_at $iterm] $x $y]
        }
        dict set unit_points $unit $from $points
    }
    dict set current $unit [list 1 [[$gate findITerm CLK] getNet]]
    puts [format "%s: %d delay stages, root drives %s, %s taps within reach" $unit \
        [expr {[llength [unit_chain $unit]] - 2}] \
        [expr {[llength $root_loads] == 1 ? "one buffer" : "[llength $root_loads] loads"}] \
        [join [lmap from [dict keys [dict get $unit_points $unit]] {llength [dict get $unit_points $unit $from]}] /]]
}

# Rank two errors: inside the window first, then early by less than
# early_reach, which moving the gate can delay, then the least late
set early_reach 0.15
proc error_rank {error} {
    if {$error >= $::latency_low && $error <= $::latency_high} {
        return [list 0 [expr {abs($error - $::latency_aim)}]]
    }
    if {$error < $::latency_low && $error > -$::early_reach} {
        return [list 1 [expr {-$error}]]
    }
    if {$error > $::latency_high} {
        return [list 2 $error]
    }
    return [list 3 [expr {-$error}]]
}

proc better {error best_error} {
    lassign [error_rank $error] class distance
    lassign [error_rank $best_error] best_class best_distance
    expr {$class < $best_class || ($class == $best_class && $distance < $best_distance)}
}

# Pick a unit's next setting from its present one
proc next_setting {unit error} {
    set gate [dict get $::gates $unit]
    set chain [dict get $::chains $unit]
    lassign [dict get $::current $unit] from_now net_now
    set gate_in [arrival_at [$gate findITerm CLK]]
    set wire_now [expr {[distance $gate [lindex $chain $from_now]] / 1000.0}]
    set best ""
    for {set from 1} {$from < [llength $chain]} {incr from} {
        lassign [centre [lindex $chain $from]] ex ey
        set saved [expr {[dict get $::saved $unit $from] - [dict get $::saved $unit $from_now]}]
        foreach point [dict get $::unit_points $unit $from] {
            lassign $point net arrival x y
            if {[dict exists $::tried $unit "$from [$net getName]"]} continue
            if {$net ne $net_now && [load_count $net] >= $::fanout_limit} continue
            set wire [expr {(abs($x - $ex) + abs($y - $ey)) / 1000.0 - $wire_now}]
            set estimate [expr {$error - $saved + $arrival - $gate_in + $::gate_wire_delay * $wire}]
            set cost [expr {abs($estimate - $::latency_aim)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $from $net $x $y $estimate]
            }
        }
    }
    return $best
}

# Try settings in rounds until every unit lies in its window
set tried {}
set best {}
for {set round 1} {$round <= $trials} {incr round} {
    set outside 0
    dict for {unit gate} $gates {
        set error [unit_error $unit]
        lassign [dict get $current $unit] from net
        dict set tried $unit "$from [$net getName]" 1
        puts [format "round %d, %s: tap %s, gate drives element %d, %+.3f ns from 1.1" $round $unit [$net getName] \
            $from $error]
        if {![dict exists $best $unit] || [better $error [lindex [dict get $best $unit] 0]]} {
            dict set best $unit [list $error $from $net {*}[centre $gate]]
        }
        if {$error >= $latency_low && $error <= $latency_high} continue
        incr outside
        set setting [next_setting $unit $error]
        if {$setting eq ""} continue
        lassign $setting cost from net x y estimate
        puts [format "round %d, %s: next tap %s, gate drives element %d, %+.3f ns expected" $round $unit \
            [$net getName] $from $estimate]
        set_chain $unit $from
        set_tap $unit $net $x $y
        dict set current $unit [list $from $net]
    }
    if {!$outside} break
    set result [follow]
    puts "round $round, placement and global route: $result"
}

# Take each unit's best setting
dict for {unit gate} $gates {
    lassign [dict get $best $unit] error from net x y
    set_chain $unit $from
    set_tap $unit $net $x $y
    dict set current $unit [list $from $net]
    puts [format "%s: tap %s, gate drives element %d, %+.3f ns from 1.1 in its round" $unit [$net getName] \
        $from $error]
}
set result [follow]
puts "placement and global route: $result"

set removed_stages {}

# Move the gates of units still outside their windows along their wires
# A longer wire from the gate to the buffer that it drives delays the unit
# and a shorter one advances it. Each step moves the gate by the distance
# that the error asks for at the unit's own rate, measured from its last
# step once there is one.
set rates {}
set last {}
for {set step 1} {$step <= 4} {incr step} {
    set moved 0
    dict for {unit gate} $gates {
        set error [unit_error $unit]
        if {$error >= $latency_low && $error <= $latency_high} continue
        lassign [dict get $current $unit] from net
        set target [lindex [dict get $chains $unit] $from]
        lassign [centre $target] tx ty
        lassign [centre $gate] gx gy
        set length [expr {abs($gx - $tx) + abs($gy - $ty)}]
        set rate [expr {[dict exists $rates $unit] ? [dict get $rates $unit] : $gate_wire_delay / 1000.0}]
        set wanted [expr {max(0.0, $length + ($latency_aim - $error) / $rate)}]
        if {$length > 0} {
            set scale [expr {$wanted / $length}]
            set x [expr {round($tx + ($gx - $tx) * $scale)}]
            set y [expr {round($ty + ($gy - $ty) * $scale)}]
        } else {
            set x [expr {round($tx + $wanted)}]
            set y $ty
        }
        dict set last $unit [list $error $length]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "step %d, %s: %+.3f ns from 1.1, gate moved from %.0f to %.0f um from its buffer" $step $unit \
            $error [expr {$length / 1000.0}] [expr {$wanted / 1000.0}]]
        incr moved
    }
    if {!$moved} break
    set result [follow]
    puts "step $step, placement and global route: $result"
    dict for {unit item} $last {
        lassign $item old_error old_length
        lassign [dict get $current $unit] from net
        set gate [dict get $gates $unit]
        set length [distance $gate [lindex [dict get $chains $unit] $from]]
        set change [expr {[unit_error $unit] - $old_error}]
        if {abs($length - $old_length) > 5000 && $change * ($length - $old_length) > 0} {
            dict set rates $unit [expr {$change / ($length - $old_length)}]
        }
    }
    set last {}
}

# Remove the buffers that the gates now bypass
dict for {unit gate} $gates {
    lassign [dict get $current $unit] from net
    foreach stage [lrange [dict get $chains $unit] 1 [expr {$from - 1}]] {
        set out [[$stage findITerm X] getNet]
        lappend removed_stages [$stage getName]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out
    }
}
set out [open $flow_dir/removed_stages.txt a]
foreach name $removed_stages {
    puts $out $name
}
close $out
set result [follow]
puts "placement and global route: $result"

