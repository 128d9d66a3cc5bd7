# Clock gating ECO procedures

source [file join [file dirname [info script]] .. mbist eco_common.tcl]

set gating_units {u_mbist u_sample_mem.u_smp_collar0 u_sample_mem.u_smp_collar1 u_ir_collar0 u_ir_collar1
    u_jd_port.u_comb_collar u_jd_port.u_corr_collar}
set fanout_limit 8

# Window of each unit's latency against 1.1, slow corner, in ns
set latency_low 0.0
set latency_high 0.030
set latency_aim 0.015

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Clock pins of a unit's registers
proc unit_clock_pins {unit} {
    set pins {}
    foreach inst [$::block getInsts] {
        set name [plain_name [$inst getName]]
        if {![string match "$unit.*" $name] || [string match "$unit.u_test_gate.*" $name]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
        lappend pins [sta_pin $clock]
    }
    if {![llength $pins]} {
        error "$unit has no registers"
    }
    return $pins
}

# Mean arrival of the rising clock at a set of pins: late at the slow corner, early at the fast
proc mean_latency {pins corner} {
    set sum 0.0
    foreach pin $pins {
        lassign [clock_arrival $pin $corner] early late
        set sum [expr {$sum + ($corner eq "slow" ? $late : $early)}]
    }
    expr {$sum / [llength $pins]}
}

proc unit_latencies {} {
    set result {}
    foreach unit $::gating_units {
        set pins [unit_clock_pins $unit]
        dict set result $unit [list [mean_latency $pins slow] [mean_latency $pins fast] [llength $pins]]
    }
    return $result
}

proc write_latencies {path latencies} {
    set out [open $path w]
    puts $out "# unit registers slow_ns fast_ns"
    dict for {unit item} $latencies {
        lassign $item slow fast count
        puts $out [format "%s %d %.4f %.4f" $unit $count $slow $fast]
    }
    close $out
}

proc read_latencies {path} {
    set result {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || [llength $line] != 4} continue
        lassign $line unit count slow fast
        dict set result $unit [list $slow $fast $count]
    }
    close $file
    return $result
}

# The root buffer of a unit's tree and the delay stages between it and the tap
# The 1.1 ECO named them eco.clock_root.UNIT and eco.clock_delay.UNIT.N. The
# list runs from the tap down to the root.
proc unit_chain {unit} {
    set root [find_instance eco.clock_root.$unit]
    set chain [list $root]
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [plain_name [$inst getName]]
        if {![string match "eco.clock_delay.$unit.*" $name] && ![string match "$unit.u_test_gate.*" $name]} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
    }
    return $chain
}

# Map a clock branch's buffers by level from its start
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

proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Nets of the 1.0 tree that can take a gate: driven by a 1.0 buffer and
# clocking no SRAM
proc tap_candidates {root release_cells} {
    set candidates {}
    dict for {net level} [clock_levels $root] {
        if {[clocks_macro $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {![dict exists $release_cells [[$driver getInst] getName]]} continue
        lappend candidates $net
    }
    return $candidates
}

# Find a net of a buffer tree that has room for one more load, nearest a point
proc tree_net {root x y} {
    set best ""
    set best_distance 0
    set work [list $root]
    set seen {}
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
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
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
