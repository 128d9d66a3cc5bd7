# Overdue set ECO: window registers, REVISION 1.4 and the register clock delay

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. spares spares_common.tcl]

puts "== open the routed 1.3.1 database $::env(ECO_START)"
read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
index_design

# Connect the supplies as the grid stage does
# The 1.3.1 database is read from DEF, which keeps no global connections.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Clear the keep marks of earlier stages
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Record every 1.3.1 cell and net, so that later stages lock them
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
follow_edits

set created_cells 0
set removed_cells 0
set edits [open $flow_dir/edits.txt w]
proc note {args} {
    puts $::edits [join $args \t]
    puts "  [join $args { }]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [net_of $iterm]
        }
    }
    error "[$inst getName] has no output"
}

proc q_net {register} {
    net_of [[find_register_or_instance $register] findITerm Q]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} {
        error "can't make net $name"
    }
    return $net
}

proc new_cell {name master pins} {
    set inst [new_instance $name $master]
    foreach {pin net} $pins {
        connect_pin $inst $pin $net
    }
    incr ::created_cells
    note add $name $master
    return $inst
}

proc move_pin {iterm net why} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    note move [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName] $why
}

proc remove_cell {inst why} {
    note remove [$inst getName] [[$inst getMaster] getName] $why
    odb::dbInst_destroy $inst
    incr ::removed_cells
}

# Cells reached from an instance's outputs within a few levels
proc fanout_cells {inst levels} {
    set found {}
    set front [list $inst]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[dict exists $found [$other getName]]} continue
                    dict set found [$other getName] [list $other [[$load getMTerm] getName]]
                    if {[$other findITerm CLK] eq "NULL"} {
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Find the pin by which a register's value is read for the sequencer's selection
# Its own hold logic leads back to its D pin, and scan reads it on an SCD pin.
# Exactly one other load must remain.
proc selection_pin {register} {
    set flop [find_register_or_instance $register]
    set reads {}
    foreach load [[net_of [$flop findITerm Q]] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD" || $cell eq $flop} continue
        if {[$cell findITerm CLK] ne "NULL"} {
            lappend reads $load
            continue
        }
        set own 0
        dict for {name item} [fanout_cells $cell 4] {
            lassign $item other other_pin
            if {$other eq $flop && $other_pin eq "D"} {
                set own 1
            }
        }
        if {!$own} {
            lappend reads $load
        }
    }
    if {[llength $reads] != 1} {
        error "$register is read by [llength $reads] pins outside its hold logic, where one is the selection"
    }
    return [lindex $reads 0]
}

# Window registers
# The window's tag and late flag are taken from its buffer's copies when its
# correlation ends, in the cycle in which buffer_release is loaded, and the
# flag is set by every later strobe. The set's tag and the skip test read the
# registers: each buffer copy's selection pin moves to the matching register,
# so that the selection gives the register's value whichever buffer is current.
puts "== window registers"
set release [find_register_or_instance u_sequencer.buffer_release]
set load_net [net_of [$release findITerm D]]
set strobe_net [q_net u_capture.strobe_q]
set current_nets [list [q_net u_sequencer.current\[0\]] [q_net u_sequencer.current\[1\]]]

# Find the clock branch above a net: the first clock gate, or the port
proc clock_branch {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
}

# Find the nearest clock leaf with room on the branch of a register's clock
# A leaf drives at most as many sinks as the library's fanout limit.
proc clock_leaf {register} {
    set clock [[$register findITerm CLK] getNet]
    set branch [clock_branch $clock]
    lassign [centre $register] x y
    set best ""
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
        if {[load_count $net] >= $::clock_leaf_fanout} continue
        set driver [driver_of $net]
        if {$driver eq "" || [clock_branch $net] ne $branch} continue
        lassign [centre [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "no clock leaf with room on the branch of [$register getName] ($branch)"
    }
    note clock [$register getName] [[lindex $best 0] getName] [format "%.1f um" [expr {[lindex $best 1] / 1000.0}]]
    return [lindex $best 0]
}
set clock_leaf_fanout $::env(CLOCK_LEAF_FANOUT)

proc window_register {name sources hold_net clock_register} {
    set template [find_register_or_instance $clock_register]
    set q [new_net $name]
    set selected [new_net $name.selected]
    set next [new_net $name.next]
    lassign $::current_nets current0 current1
    lassign $sources source0 source1 source2 source3
    new_cell $name.select sg13g2_mux4_1 [list A0 [q_net $source0] A1 [q_net $source1] A2 [q_net $source2] \
        A3 [q_net $source3] S0 $current0 S1 $current1 X $selected]
    new_cell $name.load sg13g2_mux2_1 [list A0 $q A1 $selected S $::load_net X $next]
    set d $next
    if {$hold_net ne ""} {
        set d [new_net $name.late]
        new_cell $name.strobe sg13g2_or2_1 [list A $next B $hold_net X $d]
    }
    set flop [new_cell "$name\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 [list D $d Q $q \
        CLK [clock_leaf $template] RESET_B [[$template findITerm RESET_B] getNet] \
        SCE [[$template findITerm SCE] getNet]]]

    # Seed the register and its logic at the first buffer copy
    # The strobe's net spans the west side, so the neighbours' mean would
    # pull the strobe gate away from the register that it feeds.
    foreach suffix {.select .load .strobe $_DFFE_PP0P_} {
        set inst [$::block findInst [db_name $name$suffix]]
        if {$inst eq "NULL"} continue
        $inst setLocation {*}[$template getLocation]
        $inst setPlacementStatus PLACED
    }
    return [list $flop $q]
}

set window_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
    set sources [lmap buffer {0 1 2 3} {string cat "u_sequencer.buffer_tag\[" [expr {4 * $buffer + $bit}] "\]"}]
    set pins [lmap source $sources {selection_pin $source}]
    lassign [window_register u_sequencer.window_tag\[$bit\] $sources "" [lindex $sources 0]] flop q
    foreach pin $pins {
        move_pin $pin $q "set tag reads window_tag\[$bit\]"
    }
    lappend window_flops $flop [lindex $sources 0]
}
set sources [lmap buffer {0 1 2 3} {string cat "u_sequencer.strobe_passed\[" $buffer "\]"}]
set pins [lmap source $sources {selection_pin $source}]
lassign [window_register u_sequencer.window_late $sources $strobe_net [lindex $sources 0]] flop q
foreach pin $pins {
    move_pin $pin $q "skip test reads window_late"
}
lappend window_flops $flop [lindex $sources 0]

# REVISION reads 0x00001400
# MINOR 4 takes the read access onto bit 10 in place of bits 8 and 9, and
# METAL bit 0 goes back to its tie-low.
puts "== REVISION"
proc remove_front_or {bit} {
    set gate [find_instance eco.revision.read_or_$bit]
    set data [[$gate findITerm A] getNet]
    set revision [[$gate findITerm B] getNet]
    set out [[$gate findITerm X] getNet]
    set register [find_register_or_instance u_reg_cdc.core_rdata\[$bit\]]
    move_pin [$register findITerm D] $data "MINOR bit $bit is 0"
    remove_cell $gate "MINOR bit $bit is 0"
    odb::dbNet_destroy $out
    return $revision
}
set access_nets [list [remove_front_or 8] [remove_front_or 9]]
set access [lindex $access_nets 0]
foreach net $access_nets {
    if {[load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "[$net getName] is left without loads and is not driven by a buffer"
    }
    remove_cell [$driver getInst] "drove MINOR bit 9 alone"
    odb::dbNet_destroy $net
}
if {[load_count $access] == 0} {
    error "[$access getName], the REVISION read access, is left without loads"
}
set register [find_register_or_instance u_reg_cdc.core_rdata\[10\]]
set d [$register findITerm D]
set data [$d getNet]
set read_data [new_net eco.revision.read_data_10]
new_cell eco.revision.read_or_10 sg13g2_or2_1 [list A $data B $access X $read_data]
move_pin $d $read_data "MINOR bit 10 is 1"

set low [find_instance u_revision.g_metal\[0\].u_metal_tie.u_low]
set high [find_instance u_revision.g_metal\[0\].u_metal_tie.u_high]
set metal_net [[$high findITerm L_HI] getNet]
if {$metal_net eq "NULL" || [[$low findITerm L_LO] getNet] ne "NULL"} {
    error "METAL bit 0 is not on its tie-high"
}
[$high findITerm L_HI] disconnect
note cut [$high getName] L_HI [$metal_net getName] "METAL bit 0 from its tie-high"
[$low findITerm L_LO] connect $metal_net
note connect [$low getName] L_LO [$metal_net getName] "METAL bit 0 to its tie-low"

# Register clock delay
# The tester drives both clock ports from one clock in shift, so the register
# clock's tree is brought to the core tree's latency by delay cells at its
# root. The register side's paths into the core then meet hold without a
# delay cell on each of them.
puts "== register clock delay"
set clock_port [$block findBTerm clk_reg]
set port_net [$clock_port getNet]
set roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $roots]} {
    error "clk_reg drives no cell"
}
set tree_net [new_net clk_reg_delayed]
foreach iterm $roots {
    move_pin $iterm $tree_net "register clock tree after the delay"
}
set delay_cells [split $::env(CLOCK_DELAY_CELLS) ,]
set net $port_net
set chain {}
set stage 0
foreach master $delay_cells {
    set out [expr {$stage == [llength $delay_cells] - 1 ? $tree_net : [new_net clk_reg_delayed_$stage]}]
    lappend chain [new_cell clk_reg_delay_$stage $master [list A $net X $out]]
    set net $out
    incr stage
}

# Seed the delay cells side by side at the port
# The delay cells drive weakly, so they sit together and the last buffer
# drives the wire to the tree's first cells.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [mean [lmap iterm $roots {lindex [centre [$iterm getInst]] 0}]]
set root_y [mean [lmap iterm $roots {lindex [centre [$iterm getInst]] 1}]]
set x [expr {$pin_x + 10000}]
foreach inst $chain {
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}
puts [format "clk_reg pin at (%.1f, %.1f) um, tree roots at (%.1f, %.1f) um, %d delay cells: %s" \
    [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}] [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] \
    [llength $chain] [join $delay_cells]]

# Scan chains
# Each window register joins a chain between two core flops near its first
# source. It takes the nearest such link on any chain that it leaves within
# the spread of chain lengths that the scan check allows.
set chain_spread $::env(CHAIN_SPREAD)
puts "== scan chains"
proc scan_flop {inst} {
    regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]
}

proc chain_driver {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    expr {$driver eq "" ? "" : [$driver getInst]}
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm scan_out\[$index\]]
    if {$port eq "NULL"} {
        error "no port scan_out\[$index\]"
    }
    set cells {}
    set cell [chain_driver [$port getNet]]
    while {$cell ne ""} {
        lappend cells $cell
        set input [expr {[scan_flop $cell] ? "SCD" : "D"}]
        set cell [chain_driver [[$cell findITerm $input] getNet]]
    }
    set flops [llength [lmap cell $cells {expr {[scan_flop $cell] ? $cell : [continue]}}]]
    dict set chains $index [list $flops [lreverse $cells]]
    puts "chain $index: $flops flops"
}

foreach {flop source} $window_flops {
    set lengths [dict map {index chain} $chains {lindex $chain 0}]
    lassign [centre [find_register_or_instance $source]] source_x source_y
    set nearest ""
    dict for {index chain} $chains {
        set longer [dict replace $lengths $index [expr {[dict get $lengths $index] + 1}]]
        set values [dict values $longer]
        if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > $chain_spread} continue
        set cells [lindex $chain 1]
        for {set position 0} {$position < [llength $cells] - 1} {incr position} {
            set before [lindex $cells $position]
            set after [lindex $cells $position+1]
            if {![scan_flop $before] || ![scan_flop $after]} continue
            if {![string match *clk_core* [[[$before findITerm CLK] getNet] getName]]} continue
            if {![string match *clk_core* [[[$after findITerm CLK] getNet] getName]]} continue
            if {[[driver_of [[$after findITerm SCD] getNet]] getInst] ne $before} continue
            lassign [centre $before] x y
            set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 2]} {
                set nearest [list $index $position $distance]
            }
        }
    }
    if {$nearest eq ""} {
        error "no chain takes [$flop getName] within a spread of $chain_spread flops"
    }
    lassign $nearest index position distance
    lassign [dict get $chains $index] flops cells
    set before [lindex $cells $position]
    set after [lindex $cells $position+1]
    connect_pin $flop SCD [net_of [$before findITerm Q]]
    move_pin [$after findITerm SCD] [net_of [$flop findITerm Q]] "scan chain $index passes [$flop getName]"
    dict set chains $index [list [expr {$flops + 1}] [linsert $cells $position+1 $flop]]
    note chain $index [$before getName] [$flop getName] [$after getName]
    puts [format "chain %d: %s between %s and %s, %.1f um from %s" $index [$flop getName] [$before getName] \
        [$after getName] [expr {$distance / 1000.0}] $source]
}
dict for {index chain} $chains {
    puts "chain $index: [lindex $chain 0] flops"
}
close $edits
puts "new cells: $created_cells, removed cells: $removed_cells"

# Place the new logic near its neighbours
remove_fillers
seed_new_cells
detailed_placement
set result [follow_edits]
puts "placement and global route: $result"

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    lassign [centre $inst] x y
    puts [format "%-48s %-22s at (%7.1f, %7.1f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
check_start_cells
save_stage edits
