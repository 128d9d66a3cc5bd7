# Memory test ECO: clocks, resets and scan of the new registers

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
open_corners place
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
index_design
source $flow_dir/eco_state.tcl
lock_start_cells
set fanout_limit 8
set tree_master sg13g2_buf_4

# Make the new registers scan flops
set new_registers {}
foreach name [dict keys $clock_branches] {
    set inst [find_instance $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        error "$name: $master has no scan twin"
    }
    lappend new_registers [replace_master $inst [dict get $scan_twins $master]]
}
puts "new scan flops: [llength $new_registers]"

# Map each clock branch's buffer tree by level
# The free branch starts at the clk_core port and the engine branch at the
# engine gate's output. A net's level counts the buffers between it and that
# start, and the leaves of a branch sit at its most common level.
proc clock_levels {root} {
    set levels [dict create $root 0]
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set level [dict get $levels $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL" || [dict exists $levels $out]} continue
            dict set levels $out [expr {$level + 1}]
            lappend work $out
        }
    }
    return $levels
}

proc leaf_level {levels} {
    set counts {}
    dict for {net level} $levels {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
                dict incr counts $level
            }
        }
    }
    set best 0
    set most 0
    dict for {level count} $counts {
        if {$count > $most} {
            set best $level
            set most $count
        }
    }
    return $best
}

# The start of the branch that clocks a net: a port or a clock gate
proc branch_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [list gate [plain_name [$inst getName]]]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The memory-test unit that a new cell belongs to
proc unit_of {name} {
    if {![regexp {^(u_mbist|u_ir_collar[0-9]|u_sample_mem\.u_smp_collar[0-9]|u_jd_port\.u_[a-z]+_collar)} $name -> unit]} {
        error "$name belongs to no memory-test unit"
    }
    return $unit
}

# A net that clocks an SRAM keeps its 1.0 loads, so that the SRAM's clock
# arrives as it did
proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc driver_place {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] ok x y
        return [list $x $y]
    }
    centre [$driver getInst]
}

# Split a set of cells into groups of at most a given size by halving the longer side
proc cluster {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster [lrange $sorted $half end] $size]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean late clock arrival at a set of pins, at the slow corner
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        lassign [clock_arrival $pin slow] early late
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $pins]}
}

proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Join the new registers' clocks
# Each memory-test unit's registers get a tree of their own on each branch,
# built by the tree builder, whose root buffer then taps the 1.0 branch at
# the net whose arrival brings them nearest the 1.0 leaves' mean latency. A
# unit's registers stay on one tree, because joining nearby 1.0 leaves put
# a collar's compare registers 0.24 ns away from the registers that feed them.
set clock_master sg13g2_buf_8
set subtrees {}
foreach branch [lsort -unique [dict values $clock_branches]] {
    lassign $branch kind name
    if {$kind eq "port"} {
        set root [port_load_net [$block findNet $name]]
    } else {
        set root [[[find_instance $name] findITerm GCLK] getNet]
    }
    set levels [clock_levels $root]
    set leaf_depth [leaf_level $levels]
    set leaf_pins {}
    dict for {net level} $levels {
        if {$level != $leaf_depth || [clocks_macro $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaf_pins $iterm
            }
        }
    }
    set step [expr {max(1, [llength $leaf_pins] / 300)}]
    set sample {}
    for {set index 0} {$index < [llength $leaf_pins]} {incr index $step} {
        lappend sample [sta_pin [lindex $leaf_pins $index]]
    }
    set leaf_pins $sample
    dict set subtrees $branch root $root
    dict set subtrees $branch levels $levels
    dict set subtrees $branch target [mean_arrival $leaf_pins]
    dict set subtrees $branch pins $leaf_pins
    puts [format "%s: %d nets, leaves at level %d, mean leaf latency %.3f ns" [join $branch] [dict size $levels] \
        $leaf_depth [dict get $subtrees $branch target]]

    set groups {}
    foreach inst $new_registers {
        if {[dict get $clock_branches [plain_name [$inst getName]]] ne $branch} continue
        dict lappend groups [unit_of [plain_name [$inst getName]]] $inst
    }

    # Give each unit's registers a root net
    dict for {unit insts} $groups {
        set x [mean [lmap inst $insts {lindex [centre $inst] 0}]]
        set y [mean [lmap inst $insts {lindex [centre $inst] 1}]]
        set buffer [new_instance eco.clock_root.$unit $clock_master]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block eco.clock_root_net.$unit]
        $net setSigType CLOCK
        connect_pin $buffer X $net
        foreach inst $insts {
            [$inst findITerm CLK] connect $net
        }
        dict set subtrees $branch units $unit [list $buffer $net $insts $x $y]
        puts "[join $branch]: [llength $insts] registers of $unit on a tree of their own"
    }
}

# Candidate taps: nets of the branch with room, their arrival and place
proc tap_candidates {levels} {
    set candidates {}
    dict for {net level} $levels {
        if {[load_count $net] >= $::fanout_limit || [clocks_macro $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [clock_arrival [sta_pin $driver] slow] early late
        lappend candidates [list $net $late {*}[driver_place $net]]
    }
    return $candidates
}

# Pick the tap that brings a tree nearest the target latency
# A tree's own delay is taken as its measured delay, or else a first guess,
# plus the buffered wire from the tap to the unit, at 0.25 ns a millimetre.
set wire_delay 0.25e-3
set first_guess 0.9
proc pick_tap {candidates target own x y taken} {
    set best ""
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        if {[dict exists $taken [$net getName]]} continue
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
        set estimate [expr {$arrival + $own + $::wire_delay * $distance}]
        set cost [expr {abs($estimate - $target) + 0.05e-3 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

proc move_root {buffer candidate} {
    lassign $candidate net arrival cx cy
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $cx $cy
}

# Time the 1.0 tree on its global routes
follow_edits
estimate_parasitics -global_routing
dict for {branch info} $subtrees {
    dict set subtrees $branch target [mean_arrival [dict get $info pins]]
    puts [format "%s: mean leaf latency %.3f ns on global routes" [join $branch] [dict get $subtrees $branch target]]
}

# Build the new trees, leaving every 1.0 cell as it is
set root_nets {}
dict for {branch info} $subtrees {
    if {![dict exists $info units]} continue
    dict set subtrees $branch candidates [tap_candidates [dict get $info levels]]
    set taken {}
    dict for {unit item} [dict get $info units] {
        lassign $item buffer net insts x y
        set tap [pick_tap [dict get $subtrees $branch candidates] [dict get $info target] $first_guess $x $y $taken]
        dict set taken [[lindex $tap 0] getName] 1
        move_root $buffer $tap
        dict set subtrees $branch taps $unit $tap
        lappend root_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Tune the taps in rounds, each with the trees built anew
# Each tree keeps the tap that came nearest the target. A tree that is still
# early then gets buffers between its tap and its root, one stage for each
# step of delay that it lacks.
proc build_trees {} {
    clock_tree_synthesis -clk_nets $::root_nets -sink_clustering_size $::fanout_limit -apply_ndr none
    follow_edits
    estimate_parasitics -global_routing
}

proc unit_error {branch unit} {
    lassign [dict get $::subtrees $branch units $unit] buffer net insts x y
    set latency [mean_arrival [lmap inst $insts {sta_pin [$inst findITerm CLK]}]]
    expr {$latency - [dict get $::subtrees $branch target]}
}

set clock_rounds 4
set best {}
for {set round 1} {$round <= $clock_rounds} {incr round} {
    build_trees
    dict for {branch info} $subtrees {
        if {![dict exists $info units]} continue
        set target [dict get $info target]
        set taken {}
        dict for {unit item} [dict get $info units] {
            lassign $item buffer net insts x y
            set tap [dict get $info taps $unit]
            set error [unit_error $branch $unit]
            puts [format "round %d, %s: tap %s, %+.3f ns from the 1.0 leaves" $round $unit [[lindex $tap 0] getName] $error]
            if {![dict exists $best $unit] || abs($error) < abs([lindex [dict get $best $unit] 1])} {
                dict set best $unit [list $tap $error]
            }
            if {$round == $clock_rounds} continue
            lassign $tap tap_net arrival cx cy
            set latency [expr {$error + $target}]
            set own [expr {$latency - $arrival - $wire_delay * (abs($cx - $x) + abs($cy - $y)) / 1000.0}]
            set next [pick_tap [dict get $info candidates] $target $own $x $y $taken]
            dict set taken [[lindex $next 0] getName] 1
            move_root $buffer $next
            dict set subtrees $branch taps $unit $next
        }
    }
}

# Take the best taps again
dict for {branch info} $subtrees {
    if {![dict exists $info units]} continue
    dict for {unit item} [dict get $info units] {
        set tap [lindex [dict get $best $unit] 0]
        move_root [lindex $item 0] $tap
        dict set subtrees $branch taps $unit $tap
    }
}
build_trees

# Delay the trees that are still early
set stage_master sg13g2_buf_2
set stage_delay 0.09
set stages 0
dict for {branch info} $subtrees {
    if {![dict exists $info units]} continue
    dict for {unit item} [dict get $info units] {
        set error [unit_error $branch $unit]
        set count [expr {int(round(-$error / $stage_delay))}]
        if {$count <= 0} continue
        set buffer [lindex $item 0]
        set tap_net [[$buffer findITerm A] getNet]
        lassign [centre $buffer] x y
        set from $tap_net
        for {set index 1} {$index <= $count} {incr index} {
            set stage [new_instance eco.clock_delay.$unit.$index $stage_master]
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            set out [odb::dbNet_create $block eco.clock_delay_net.$unit.$index]
            $out setSigType CLOCK
            connect_pin $stage A $from
            connect_pin $stage X $out
            set from $out
            incr stages
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $from
        puts [format "%s: %d delay stages for %+.3f ns" $unit $count $error]
    }
}
follow_edits
estimate_parasitics -global_routing
dict for {branch info} $subtrees {
    if {![dict exists $info units]} continue
    dict for {unit item} [dict get $info units] {
        puts [format "%s: tap %s, %+.3f ns from the 1.0 leaves" $unit \
            [[lindex [dict get $info taps $unit] 0] getName] [unit_error $branch $unit]]
    }
}
puts "new clock stages: $stages"
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# Find a net of a buffer tree that has room for one more load
proc tree_net {root x y} {
    set best ""
    set best_distance 0
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend work [[$inst findITerm X] getNet]
            }
        }
        if {[load_count $net] >= $::fanout_limit} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Join a set of pins to a buffer tree through a new buffer
proc join_tree {label root pins} {
    set x [mean [lmap iterm $pins {lindex [centre [$iterm getInst]] 0}]]
    set y [mean [lmap iterm $pins {lindex [centre [$iterm getInst]] 1}]]
    set source [tree_net $root $x $y]
    if {$source eq ""} {
        error "$label: no net of the tree has room"
    }
    set buffer [new_instance eco.${label}_buffer $::tree_master]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block eco.${label}_net]
    connect_pin $buffer A $source
    connect_pin $buffer X $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "$label: [llength $pins] pins on a new buffer from [$source getName]"
}

# Join the resets to the core reset tree
set reset_root [[[dict get $registers u_sequencer.state_q\[0\]] findITerm RESET_B] getNet]
while {1} {
    set driver [driver_of $reset_root]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} break
    set reset_root [[[$driver getInst] findITerm A] getNet]
}
puts "core reset root: [$reset_root getName], driven by [[[driver_of $reset_root] getInst] getName]"
set by_unit {}
foreach name $reset_registers {
    dict lappend by_unit [unit_of $name] [[find_instance $name] findITerm RESET_B]
}
dict for {unit pins} $by_unit {
    join_tree reset.$unit $reset_root $pins
}

# Join the scan enables to the scan-enable tree
set enable_root [port_load_net [[$block findBTerm scan_en] getNet]]
set by_unit {}
foreach inst $new_registers {
    dict lappend by_unit [unit_of [plain_name [$inst getName]]] [$inst findITerm SCE]
}
dict for {unit pins} $by_unit {
    join_tree scan_enable.$unit $enable_root $pins
}

# Read the 1.0 chains
set chains {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
        lassign $line chain position name
        dict lappend chains $chain $name
    }
}
close $file
puts "1.0 chains: [join [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}] {, }] flops"

# Share the new flops out by height, in equal numbers
# The chains are bands of height, so each takes the flops of its own share of
# the new flops sorted by height, which keeps the lengths within one flop.
set chain_heights {}
dict for {chain names} $chains {
    set ys [lsort -integer [lmap name $names {lindex [centre [find_instance $name]] 1}]]
    lappend chain_heights [list $chain [lindex $ys [expr {[llength $ys] / 2}]]]
}
set chain_order [lmap item [lsort -integer -index 1 $chain_heights] {lindex $item 0}]
set flops [lsort -integer -index 2 [lmap inst $new_registers {list $inst {*}[centre $inst]}]]
set count [llength $flops]
set start 0
foreach chain $chain_order {
    set rank [lsearch $chain_order $chain]
    set size [expr {$count / [llength $chain_order] + ($rank < $count % [llength $chain_order])}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    if {![llength $group]} continue

    # Order the group as a path of nearest neighbours
    set names [dict get $chains $chain]
    set path {}
    set left $group
    set at [lrange [lindex $left 0] 1 2]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst x y
            set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend path [lindex $left $best 0]
        set at [lrange [lindex $left $best] 1 2]
        set left [lreplace $left $best $best]
    }

    # Insert the path after the core flop nearest its first flop
    lassign [centre [lindex $path 0]] fx fy
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
        set inst [find_instance [lindex $names $index]]
        set next [find_instance [lindex $names [expr {$index + 1}]]]
        if {[$inst findITerm CLK] eq "NULL" || [$next findITerm SCD] eq "NULL"} continue
        if {[branch_root [[$inst findITerm CLK] getNet]] eq "port clk_reg"} continue
        if {[branch_root [[$next findITerm CLK] getNet]] eq "port clk_reg"} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set next [find_instance [lindex $names [expr {$best + 1}]]]
    set from [[$next findITerm SCD] getNet]
    foreach inst $path {
        [$inst findITerm SCD] connect $from
        set from [net_of [$inst findITerm Q]]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $from
    set names [linsert $names [expr {$best + 1}] {*}[lmap inst $path {plain_name [$inst getName]}]]
    dict set chains $chain $names
    puts [format "chain %s: %d new flops after %s, now %d" $chain [llength $path] [lindex $names $best] [llength $names]]
}

# Write the new chain order
set report [open $flow_dir/chains.txt w]
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        if {[[find_instance $name] findITerm SCD] eq "NULL"} {
            puts $report "$chain lockup $name"
        } else {
            puts $report "$chain [incr position] $name"
        }
    }
}
close $report
set lengths [lmap chain [dict keys $chains] {
    llength [lmap name [dict get $chains $chain] {expr {[[find_instance $name] findITerm SCD] eq "NULL" ? [continue] : $name}}]
}]
puts "chains: [join $lengths {, }] flops"

# Place the new buffers and route what changed
set result [follow_edits]
puts "placement and global route: $result"
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
check_start_cells
save_stage hookup
