# TC_NEW ECO: connections of the used spares

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. mbist eco_common.tcl]
set_thread_count $thread_count
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dir $::env(FLOW_BUILD)/connect
file mkdir $dir
index_design

set table {}
set plan_whole {}
set plan_trim {}
set plan_branch {}
set new_nets {}

# Record a row of the table of used spares, cuts and connections
proc note {args} {
    set args [lmap field $args {plain_name $field}]
    lappend ::table [join $args "\t"]
    puts "connect: [join $args { }]"
}

proc register_net {name pin} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the 1.3 database"
    }
    set net [[[dict get $::registers $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "register $name has no net on $pin"
    }
    return $net
}

# Evaluate a net for one assignment of its cone's register outputs
# Only the plain gates that the tapped cones hold are known. Any other cell,
# or a register output outside the assignment, stops the script.
proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "net $name has no driver inside the cone"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set in {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set in [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
        }
    }
    regsub {_\d+$} [string map {sg13g2_ {}} $master] {} kind
    set ones [llength [lsearch -all [dict values $in] 1]]
    set count [dict size $in]
    switch -regexp -- $kind {
        {^(buf|dlygate.*)$} { return [dict get $in A] }
        {^inv$} { return [expr {![dict get $in A]}] }
        {^and\d$} { return [expr {$ones == $count}] }
        {^nand\d$} { return [expr {$ones != $count}] }
        {^or\d$} { return [expr {$ones > 0}] }
        {^nor\d$} { return [expr {$ones == 0}] }
        {^nor2b$} { return [expr {![dict get $in A] && [dict get $in B_N]}] }
        default { error "cell $master of [$inst getName] is not known to the cone check" }
    }
}

# Check a tapped net against its function over every input value
proc check_function {net inputs expression} {
    set count [llength $inputs]
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set values {}
        set bits {}
        for {set index 0} {$index < $count} {incr index} {
            set bit [expr {($code >> $index) & 1}]
            lassign [lindex $inputs $index] label input
            dict set values [$input getName] $bit
            dict set bits $label $bit
        }
        set map [lsort -stride 2 -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
            [concat {*}[lmap {key value} $bits {list "\$$key" $value}]]]
        set expected [expr [string map $map $expression]]
        if {[net_value $net $values] != $expected} {
            error "net [$net getName] is not $expression: it differs at $bits"
        }
    }
    puts "connect: net [$net getName] is $expression over [expr {1 << $count}] input values"
}

# Find the net among a unit's outputs that has a function
proc find_function {prefix inputs expression} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $prefix [plain_name [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![catch {check_function [$iterm getNet] $inputs $expression}]} {
                lappend found [$iterm getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] nets of $prefix are $expression"
    }
    check_function [lindex $found 0] $inputs $expression
    return [lindex $found 0]
}

# Connect a spare's input, cutting it from its tie
proc join_pin {inst pin net role} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set tie [tie_driver $old]
    if {$old eq "NULL" || $tie eq "" || ![string match spare_* [plain_name [$tie getName]]]} {
        error "[$inst getName]/$pin is not on a spare tie"
    }
    $iterm disconnect
    note cut [$inst getName] $pin [$old getName] "tie of [$tie getName]"
    $iterm connect $net
    note connect [$inst getName] $pin [$net getName] $role
    dict lappend ::plan_trim [$old getName] [$inst getName]/$pin
    gains $net [$inst getName]/$pin
}

# Give a spare's output a net of its own
proc drive_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName]/$pin drives a net already"
    }
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
    note connect [$inst getName] $pin $name "new net"
    dict set ::new_nets $name 1
    dict set ::plan_whole $name 1
    return $net
}

# Note a pin that an existing net gains
proc gains {net pin} {
    if {[dict exists $::new_nets [$net getName]]} return
    dict lappend ::plan_branch [$net getName] $pin
}

proc spare {cluster kind role} {
    set inst [find_instance spare_${cluster}_$kind]
    note spare [$inst getName] [[$inst getMaster] getName] $cluster $role
    return $inst
}

# Address, write and access enable of the core side
for {set bit 0} {$bit < 16} {incr bit} {
    set address($bit) [register_net u_reg_cdc.hold_addr\[$bit\] Q]
}
set write [register_net u_reg_cdc.hold_write Q]
set request [register_net u_reg_cdc.u_request_sync.stage2_q Q]
set register_up [register_net u_reg_cdc.u_reg_up_sync.stage2_q Q]
set core_ack [register_net u_reg_cdc.core_ack Q]

# Find the decodes that the 1.1 and 1.3 units already make
set upper {}
for {set bit 4} {$bit < 16} {incr bit} {
    lappend upper [list a$bit $address($bit)]
}
set upper_zero [join [lmap item $upper {expr {"!\$[lindex $item 0]"}}] " && "]
set low_upper [find_function u_mbist.* $upper "$upper_zero"]
set enable [find_function eco.revision.* [list [list request $request] [list up $register_up] [list ack $core_ack]] \
    {$request && $up && !$ack}]
set tc_decode [find_function u_revision.* [concat $upper [list [list a0 $address(0)] [list a2 $address(2)] \
    [list a3 $address(3)] [list write $write]]] "$upper_zero && \$a3 && !\$a2 && !\$a0 && !\$write"]

# Find the registers that the flag joins
set tc_valid [register_net u_sequencer.tc_valid Q]
set read_bit [register_net u_reg_cdc.core_rdata\[6\] D]
set read_register [dict get $registers u_reg_cdc.core_rdata\[6\]]
set chain_before [dict get $registers $::env(CHAIN_BEFORE)]
set chain_after [dict get $registers $::env(CHAIN_AFTER)]
set scan_net [[$chain_after findITerm SCD] getNet]
if {$scan_net ne [[$chain_before findITerm Q] getNet]} {
    error "$::env(CHAIN_AFTER) does not follow $::env(CHAIN_BEFORE) on its chain"
}
set clock_leaf [[$chain_after findITerm CLK] getNet]
if {$clock_leaf ne [[$chain_before findITerm CLK] getNet]} {
    error "$::env(CHAIN_BEFORE) and $::env(CHAIN_AFTER) are on different clock leaves"
}
puts "connect: flop between $::env(CHAIN_BEFORE) and $::env(CHAIN_AFTER) on [$clock_leaf getName]"

# Find the nets of the reset and scan enable trees nearest to the spare flop
# Any net of the tree that has room for one more load serves, since every
# net of a buffer tree carries the same signal.
proc tree_root {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $inverted]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list $net $inverted]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc nearest_tree_net {root pin x y} {
    set found ""
    set best 1e12
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [string match spare_* [plain_name [$inst getName]]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [tie_driver $net] ne "" || [load_count $net] >= 8} continue
        set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
        if {$distance < $best && [tree_root $net] eq $root} {
            set best $distance
            set found $net
        }
    }
    if {$found eq ""} {
        error "no net of the tree of [[lindex $root 0] getName] has room for the spare flop's $pin"
    }
    puts "connect: $pin net [$found getName], [load_count $found] loads, root [[lindex $root 0] getName]"
    return $found
}

set flop [find_instance spare_$::env(FLOP_CLUSTER)_flop]
set flop_x [[$flop getBBox] xMin]
set flop_y [[$flop getBBox] yMin]
set reset_net [nearest_tree_net [tree_root [register_net u_regs.flags\[0\] RESET_B]] RESET_B $flop_x $flop_y]
set scan_enable [nearest_tree_net [tree_root [[$chain_after findITerm SCE] getNet]] SCE $flop_x $flop_y]

# Hook up the flag register
set cluster $::env(FLOP_CLUSTER)
set flop [spare $cluster flop "TC_NEW register"]
set flag [drive_net $flop Q u_regs.tc_new]
join_pin $flop CLK $clock_leaf "free-running core clock leaf of the read register"
join_pin $flop RESET_B $reset_net "synchronized core reset"
join_pin $flop SCE $scan_enable "scan enable"
join_pin $flop SCD $scan_net "scan data from $::env(CHAIN_BEFORE)"
set iterm [$chain_after findITerm SCD]
$iterm disconnect
note cut [$chain_after getName] SCD [$scan_net getName] "scan data, now from the spare flop"
$iterm connect $flag
note connect [$chain_after getName] SCD [$flag getName] "scan data from the spare flop"
dict lappend plan_trim [$scan_net getName] [$chain_after getName]/SCD

# Build the next state: (TC_NEW or tc_valid) and not a TC read
set gate [spare $cluster nor2_0 "TC_NEW or tc_valid, inverted"]
set hold_n [drive_net $gate Y eco.tc_new.hold_n]
join_pin $gate A $flag "TC_NEW"
join_pin $gate B $tc_valid "tc_valid"
set gate [spare $cluster nand2_0 "TC address decode and access enable, inverted"]
set decode_n [drive_net $gate Y eco.tc_new.tc_access_n]
join_pin $gate A $tc_decode "read decode of 0x0008 and 0x000A"
join_pin $gate B $enable "access enable"
set gate [spare $cluster nor2_1 "TC read"]
set tc_read [drive_net $gate Y eco.tc_new.tc_read]
join_pin $gate A $decode_n "TC address decode and access enable, inverted"
join_pin $gate B $address(1) "address bit 1"
set gate [spare $cluster a21oi "next state of TC_NEW"]
set next [drive_net $gate Y eco.tc_new.next]
join_pin $gate A1 $tc_read "TC read"
join_pin $gate A2 $tc_read "TC read"
join_pin $gate B1 $hold_n "TC_NEW or tc_valid, inverted"
join_pin $flop D $next "next state"

# Decode a STATUS access
set cluster $::env(DECODE_CLUSTER)
set gate [spare $cluster nor2_0 "address bits 3 and 2 low"]
set low_pair [drive_net $gate Y eco.tc_new.a3_a2_low]
join_pin $gate A $address(3) "address bit 3"
join_pin $gate B $address(2) "address bit 2"
set gate [spare $cluster nand2_0 "address bits 15 to 4 low and bit 1 high, inverted"]
set upper_one_n [drive_net $gate Y eco.tc_new.upper_a1_n]
join_pin $gate A $low_upper "address bits 15 to 4 low"
join_pin $gate B $address(1) "address bit 1"
set gate [spare $cluster nor2_1 "address bits 15 to 4 low, bit 1 high, bit 0 low"]
set upper_one [drive_net $gate Y eco.tc_new.upper_a1_a0]
join_pin $gate A $upper_one_n "address bits 15 to 4 low and bit 1 high, inverted"
join_pin $gate B $address(0) "address bit 0"
set gate [spare $cluster nand2_1 "STATUS address, inverted"]
set status_n [drive_net $gate Y eco.tc_new.status_n]
join_pin $gate A $low_pair "address bits 3 and 2 low"
join_pin $gate B $upper_one "address bits 15 to 4 low, bit 1 high, bit 0 low"

# Read the flag at STATUS bit 6 in front of the read register
set cluster $::env(FLOP_CLUSTER)
set gate [spare $cluster nand2_1 "access enable and TC_NEW, inverted"]
set flag_access_n [drive_net $gate Y eco.tc_new.flag_access_n]
join_pin $gate A $enable "access enable"
join_pin $gate B $flag "TC_NEW"
set cluster $::env(READ_CLUSTER)
set gate [spare $cluster inv_0 "read data bit 6 of 1.3, inverted"]
set read_n [drive_net $gate Y eco.tc_new.read_bit6_n]
set iterm [$read_register findITerm D]
$iterm disconnect
note cut [$read_register getName] D [$read_bit getName] "read data bit 6 of 1.3, now through the OR"
join_pin $gate A $read_bit "read data bit 6 of 1.3"
dict lappend plan_trim [$read_bit getName] [$read_register getName]/D
set gate [spare $cluster o21ai "read data bit 6 with TC_NEW at STATUS"]
set read_new [drive_net $gate Y eco.tc_new.read_bit6]
join_pin $gate A1 $status_n "STATUS address, inverted"
join_pin $gate A2 $flag_access_n "access enable and TC_NEW, inverted"
join_pin $gate B1 $read_n "read data bit 6 of 1.3, inverted"
$iterm connect $read_new
note connect [$read_register getName] D [$read_new getName] "read data bit 6 with TC_NEW"

# Move METAL bit 0 to its tie-high
set low [find_instance u_revision.g_metal\[0\].u_metal_tie.u_low]
set high [find_instance u_revision.g_metal\[0\].u_metal_tie.u_high]
set metal_net [[$low findITerm L_LO] getNet]
if {$metal_net eq "NULL" || [[$high findITerm L_HI] getNet] ne "NULL"} {
    error "METAL bit 0 is not on its tie-low"
}
[$low findITerm L_LO] disconnect
note cut [$low getName] L_LO [$metal_net getName] "METAL bit 0 from its tie-low"
[$high findITerm L_HI] connect $metal_net
note connect [$high getName] L_HI [$metal_net getName] "METAL bit 0 to its tie-high"
dict lappend plan_trim [$metal_net getName] [$low getName]/L_LO
gains $metal_net [$high getName]/L_HI

# Check the loads of the nets that gain pins
foreach name [dict keys $plan_branch] {
    set net [$block findNet $name]
    if {[load_count $net] > 8} {
        error "net $name has [load_count $net] loads, over the fanout limit of 8"
    }
}
foreach name [dict keys $plan_trim] {
    set net [$block findNet $name]
    if {[load_count $net] == 0} {
        note unloaded [[tie_driver $net] getName] [$net getName] "spare tie left without loads"
    }
}

# Write the table and the routing plan
set file [open $dir/spares_used.tsv w]
puts $file "# record\tinstance or net\tpin or master\tnet or cluster\tuse"
puts $file [join $table "\n"]
close $file
set file [open $dir/routing_plan.txt w]
foreach name [lsort [dict keys $plan_whole]] {
    puts $file "route [plain_name $name]"
}
foreach name [lsort [dict keys $plan_trim]] {
    puts $file "trim [plain_name $name] [join [lmap pin [dict get $plan_trim $name] {plain_name $pin}]]"
}
foreach name [lsort [dict keys $plan_branch]] {
    puts $file "branch [plain_name $name] [join [lmap pin [dict get $plan_branch $name] {plain_name $pin}]]"
}
close $file
puts "connect: [llength [lsearch -all $table spare*]] spares used, [dict size $plan_whole] new nets,\
    [dict size $plan_trim] nets losing pins, [dict size $plan_branch] nets gaining pins"
write_db $dir/rouen_che.odb
write_def $dir/rouen_che.def
