# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage grid

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL" || [$block findBTerm $scan_enable] eq "NULL"} {
    error "no port $scan_enable"
}

# Swap each flop for its scan twin
# The twin takes the flop's name and nets, and its scan enable goes to the
# port. Scan data stays open until the chains are stitched after placement.
set swapped {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    dict incr swapped $plain
}
dict for {plain count} $swapped {
    puts [format "%-18s -> %-18s %6d" $plain [dict get $scan_twins $plain] $count]
}

global_connect
check_supplies

save_stage scan
