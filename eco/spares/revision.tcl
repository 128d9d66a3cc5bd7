# Revision ECO: REVISION's logic and METAL pairs beside the read register

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] spares_common.tcl]

puts "== open the routed 1.2 database $::env(ECO_START)"
read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
index_design

# Clear the 1.2 repair's keep marks, which the later stages set again
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Record every 1.2 cell and net, so that later stages lock them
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

# Copy the revision unit's cells
set created_cells 0
set created_nets 0
proc eco_cell {name master pins} {
    set inst [new_instance $name $master]
    foreach {pin ref} $pins {
        connect_pin $inst $pin [resolve $ref]
    }
    incr ::created_cells
}

# Make each METAL bit's tie pair, the bit's net on the tie-low
set metal_pairs {}
proc eco_metal_pair {bit low high net} {
    set low_inst [new_instance $low sg13g2_tielo]
    connect_pin $low_inst L_LO [resolve [list new $net]]
    set high_inst [new_instance $high sg13g2_tiehi]
    dict set ::metal_pairs $bit [list $low_inst $high_inst]
    incr ::created_cells 2
}

# Put an OR gate in front of a read data bit
# The gate takes the register's 1.1 and 1.2 data on A and REVISION's bit on B.
set front_gates 0
proc eco_front_or {bit register ref} {
    set inst [find_register_or_instance $register]
    set iterm [$inst findITerm D]
    set old_net [$iterm getNet]
    set net [odb::dbNet_create $::block eco.revision.read_data_$bit]
    set gate [new_instance eco.revision.read_or_$bit sg13g2_or2_1]
    connect_pin $gate A $old_net
    connect_pin $gate B [resolve $ref]
    connect_pin $gate X $net
    $iterm disconnect
    $iterm connect $net
    incr ::front_gates
    incr ::created_cells
    puts "OR gate in front of $register/D"
}

puts "== read $::env(ECO_EDITS)"
source $::env(ECO_EDITS)
if {[lsort [dict keys $metal_pairs]] ne {0 1 2 3}} {
    error "the edits give METAL pairs for bits [dict keys $metal_pairs]"
}
puts "new cells: $created_cells, new nets: $created_nets, OR gates in front of the read register: $front_gates"

# Seed the logic at the mean of its neighbours
# The tie-highs connect to nothing, so they are placed with their pairs
# below.
set high_cells [lmap {bit pair} $metal_pairs {lindex $pair 1}]
foreach inst $high_cells {
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}
seed_new_cells

# Place each METAL pair side by side in the nearest free span
# A pair that the legalizer split would need more than a short metal change
# to swap, so each pair takes one gap of both widths and is locked there.
remove_fillers
foreach inst $high_cells {
    $inst setPlacementStatus NONE
}
row_gaps
dict for {bit pair} $metal_pairs {
    lassign $pair low high
    lassign [$low getLocation] x y
    set low_width [[$low getMaster] getWidth]
    set width [expr {$low_width + [[$high getMaster] getWidth]}]
    lassign [take_gap $x $y $width] at row_y orient
    $low setOrient $orient
    $low setLocation $at $row_y
    $low setPlacementStatus LOCKED
    $high setOrient $orient
    $high setLocation [expr {$at + $low_width}] $row_y
    $high setPlacementStatus LOCKED
    puts [format "METAL bit %d: tie-low at (%.2f, %.2f) um, tie-high beside it" $bit [expr {$at / 1000.0}] \
        [expr {$row_y / 1000.0}]]
}

# Legalize the logic near its seeds
detailed_placement
set result [follow_edits]
puts "placement and global route: $result"

# Report where the new cells went
set core_rdata_x {}
set core_rdata_y {}
foreach inst [$block getInsts] {
    if {[string match {u_reg_cdc.core_rdata\[*} [plain_name [$inst getName]]]} {
        lassign [centre $inst] x y
        lappend core_rdata_x $x
        lappend core_rdata_y $y
    }
}
set read_x [mean $core_rdata_x]
set read_y [mean $core_rdata_y]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    lassign [centre $inst] x y
    puts [format "%-44s %-16s %7.1f um from the read register" [$inst getName] [[$inst getMaster] getName] \
        [expr {(abs($x - $read_x) + abs($y - $read_y)) / 1000.0}]]
}
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
check_start_cells
save_stage revision
