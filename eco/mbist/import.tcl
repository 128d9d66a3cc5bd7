# Memory test ECO: copy the new cones into the 1.0 database

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

puts "== open the routed 1.0 database $::env(ECO_START)"
read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
index_design

# Record every 1.0 cell, so that later stages lock them
set start_cells [open $flow_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start_cells [$inst getName]
}
close $start_cells
set start_nets [open $flow_dir/start_nets.txt w]
foreach net [$block getNets] {
    puts $start_nets [$net getName]
}
close $start_nets

# Copy the cells
set created_cells 0
set created_nets 0
proc eco_cell {name master pins} {
    set inst [new_instance $name $master]
    foreach {pin ref} $pins {
        connect_pin $inst $pin [resolve $ref]
    }
    incr ::created_cells
}

# Join the new registers' clocks and resets later, once they are placed
proc eco_clock {name branch} {
    dict set ::clock_branches $name $branch
}
proc eco_reset {name} {
    lappend ::reset_registers $name
}
set clock_branches {}
set reset_registers {}

# Drive the macros' test pins
# A pin that stays at the 1.0 constant keeps its tie cell. A tie cell whose
# constant flips is swapped in place, and one whose pin now takes logic is
# removed once nothing else reads it.
set swapped_ties 0
set removed_ties {}
set joined_pins 0
proc eco_macro_pin {name pin ref} {
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set old_net [$iterm getNet]
    set tie [tie_driver $old_net]
    if {[lindex $ref 0] eq "const"} {
        if {$tie eq ""} {
            error "$name/$pin: expected a tie cell in 1.0"
        }
        set wanted [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        if {[[$tie getMaster] getName] ne $wanted} {
            swap_tie $tie $wanted
            incr ::swapped_ties
        }
        return
    }
    $iterm disconnect
    connect_pin $inst $pin [resolve $ref]
    incr ::joined_pins
    if {$tie ne "" && [load_count $old_net] == 0} {
        lappend ::removed_ties [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}

# Put a gate in front of a 1.0 pin
set front_gates 0
proc eco_front {name pin gate ref} {
    set inst [find_register_or_instance $name]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    set signal [resolve $ref]
    set index [incr ::front_gates]
    set net [odb::dbNet_create $::block eco.front_$index]
    switch $gate {
        or {
            set cell [new_instance eco.front_or_$index sg13g2_or2_1]
            connect_pin $cell A $old_net
            connect_pin $cell B $signal
            connect_pin $cell X $net
        }
        andnot {
            set cell [new_instance eco.front_andnot_$index sg13g2_nor2b_1]
            connect_pin $cell B_N $old_net
            connect_pin $cell A $signal
            connect_pin $cell Y $net
        }
        default {
            error "unknown front gate $gate"
        }
    }
    $iterm disconnect
    $iterm connect $net
    puts "front gate $gate at $name/$pin"
}

puts "== read $::env(ECO_EDITS)"
source $::env(ECO_EDITS)

# Join each macro's A_BIST_CLK to its A_CLK net
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set clock_pin [$inst findITerm A_BIST_CLK]
    set clock_net [[$inst findITerm A_CLK] getNet]
    set old_net [$clock_pin getNet]
    set tie [tie_driver $old_net]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    if {$tie ne "" && [load_count $old_net] == 0} {
        lappend removed_ties [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
    puts "[$inst getName]: A_BIST_CLK joins [$clock_net getName]"
}

# Save what the later stages need
set out [open $flow_dir/eco_state.tcl w]
puts $out "set clock_branches [list $clock_branches]"
puts $out "set reset_registers [list $reset_registers]"
close $out
set out [open $flow_dir/removed_ties.txt w]
puts $out [join $removed_ties \n]
close $out

puts "copied cells: $created_cells, new nets: $created_nets, front gates: $front_gates"
puts "macro test pins joined to logic: $joined_pins, tie cells swapped: $swapped_ties, removed: [llength $removed_ties]"
puts "new registers: [dict size $clock_branches], awaiting clocks and resets"
set awaiting_hookup 1
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
save_stage import
