# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set block [ord::get_db_block]

# Trace a clock pin back to its port through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set inputs [lsearch -all -inline -not [lmap input [$driver getITerms] {
                expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : ""}}] {}]
            if {[llength $inputs] != 1} break
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# Order cells in strips, west to east and back, ending on the west side
# The strip count balances hops along a strip against hops across it.
proc serpentine {cells} {
    set count [llength $cells]
    if {$count < 2} {
        return $cells
    }
    set xs [lmap cell $cells {lindex $cell 1}]
    set ys [lmap cell $cells {lindex $cell 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strips [expr {max(2, 2 * round(sqrt($count * $height / (3.0 * $width)) / 2))}]
    set by_y [lsort -integer -index 2 $cells]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 1 [lrange $by_y $first $last]]
    }
    return $order
}

proc location {inst} {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose output feeds only the data pin of one other flop may be the
# first stage of a synchronizer, so it never ends a chain.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] in $::flops
          && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# Sort the flops by clock
set twins [dict values $scan_twins]
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $scan_clocks} {
        error "[$inst getName]: clock from '$clock', not one of $scan_clocks"
    }
    lappend flops $inst
    dict lappend domains $clock [location $inst]
}
set total [llength $flops]
if {[dict size $domains] != 2} {
    error "scan flops on [dict keys $domains], not on both of $scan_clocks"
}
set lockup_flops [dict get $domains [lindex $scan_clocks 0]]
set main_flops [dict get $domains [lindex $scan_clocks 1]]
puts "scan flops: $total, [llength $lockup_flops] on [lindex $scan_clocks 0]"

# Cut the die into bands of equal flop count
# The flops of the first clock join the band at their median height, ahead
# of a lockup latch, and that band takes fewer of the others.
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend sizes [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
set all_y [lsort -integer [lmap cell [concat $lockup_flops $main_flops] {lindex $cell 2}]]
set median_y [lindex [lsort -integer -index 2 $lockup_flops] [expr {[llength $lockup_flops] / 2}] 2]
set lockup_chain [expr {min($scan_chain_count - 1, [lsearch -sorted -integer -bisect $all_y $median_y] * $scan_chain_count / $total)}]
lset sizes $lockup_chain [expr {[lindex $sizes $lockup_chain] - [llength $lockup_flops]}]
set chains {}
set start 0
set by_y [lsort -integer -index 2 $main_flops]
foreach size $sizes {
    lappend chains [serpentine [lrange $by_y $start [expr {$start + $size - 1}]]]
    incr start $size
}

# End no chain on a possible synchronizer stage
set chains [lmap chain $chains {
    set cells [lmap cell $chain {lindex $cell 0}]
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
        if {![feeds_one_flop [lindex $cells $index]]} break
    }
    if {$index < 0} {
        error "every flop of a chain feeds a single flop"
    }
    concat [lreplace $cells $index $index] [list [lindex $cells $index]]
}]
lset chains $lockup_chain [concat [lmap cell [serpentine $lockup_flops] {lindex $cell 0}] \
    [lindex $chains $lockup_chain]]

# Stitch the chains
file mkdir $flow_dir/chains
set report [open $flow_dir/chains/chains.txt w]
set enable_net [$block findNet $scan_enable]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }
    set lockup_at [expr {$chain == $lockup_chain ? [llength $lockup_flops] : -1}]
    set from [$scan_in getNet]
    set position 0
    foreach inst $cells {
        if {$position == $lockup_at} {
            # Hold the data for half a clock where the chain changes clock
            set latch [new_cell $lockup_cell scan_lockup_$chain $previous]
            set tie [new_cell $tie_high_cell scan_lockup_tie_$chain $previous]
            set high [new_net scan_lockup_high_$chain]
            set held [new_net scan_lockup_q_$chain]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $from
            [$latch findITerm Q] connect $held
            set from $held
            puts $report "$chain lockup [$latch getName]"
        }
        if {[[$inst findITerm SCE] getNet] ne $enable_net} {
            error "[$inst getName]: scan enable is not on $scan_enable"
        }
        [$inst findITerm SCD] connect $from
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [new_net [$inst getName]_scan_q]
        }
        set from [$q getNet]
        set previous $inst
        puts $report "$chain [incr position] [$inst getName]"
    }

    # Drive the scan output from the last flop
    # The port leaves its tie net, which keeps its other loads under a name
    # of its own, and the port's name goes to the new net.
    set port [$scan_out getName]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {[$old_net getName] eq $port} {
        $old_net rename scan_tie_$chain
    }
    if {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }
    set out_net [new_net $port]
    set buffer [new_cell $scan_out_buffer scan_out_buffer_$chain $previous]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net
    puts [format "chain %d: %5d flops, %s to %s" $chain [llength $cells] \
        [[lindex $cells 0] getName] [$previous getName]]
}
close $report

global_connect
check_supplies

save_stage chains
