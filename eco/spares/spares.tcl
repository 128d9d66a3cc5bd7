# Spare cells ECO: clusters on a grid over the core

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] spares_common.tcl]
open_stage revision
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lock_start_cells
lock_placed_cells
set before [placed_cells]
follow_edits

# Lay the grid over the core
# The pitch is the largest that divides the core evenly without passing
# the plan's 200 um, and each point sits in the middle of its square.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
set step_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {double([$core yMax] - [$core yMin]) / $lines}]
puts [format "grid: %d by %d points at %.1f by %.1f um" $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Find each macro's pin edge from its signal pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set side [expr {[mean $pin_y] < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
    puts "[$inst getName]: pins on its $side edge"
}

# Move a point out of a macro and its halo, to the logic side of the pin edge
# Two rows of margin keep the cluster's seed clear of the halo, which the
# legalizer treats as blocked.
proc move_out {x y} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    set margin [expr {2 * $::row_height}]
    for {set round 0} {$round < 4} {incr round} {
        set inside ""
        foreach macro $::macros {
            lassign $macro name x_min y_min x_max y_max side
            if {$x >= $x_min - $halo && $x <= $x_max + $halo && $y >= $y_min - $halo && $y <= $y_max + $halo} {
                set inside $macro
                break
            }
        }
        if {$inside eq ""} {
            return [list $x $y $round]
        }
        lassign $inside name x_min y_min x_max y_max side
        set y [expr {$side eq "south" ? $y_min - $halo - $margin : $y_max + $halo + $margin}]
    }
    error "grid point ($x, $y) stays inside the macros"
}

# Make the clusters
set clusters {}
set number 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set grid_x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set grid_y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
        lassign [move_out $grid_x $grid_y] x y moves
        set prefix [format spare_%02d $number]
        set cells {}
        set inputs {}
        foreach {kind master pins} $spare_cells {
            set inst [new_instance ${prefix}_$kind $master]
            lappend cells $inst
            foreach pin $pins {
                lappend inputs [list $inst $pin]
            }
        }
        set per_tie [expr {int(ceil(double([llength $inputs]) / $spare_ties))}]
        if {$per_tie > $spare_tie_loads} {
            error "$prefix: $per_tie loads on a tie-low"
        }
        for {set tie 0} {$tie < $spare_ties} {incr tie} {
            set inst [new_instance ${prefix}_tielo_$tie sg13g2_tielo]
            lappend cells $inst
            set net [odb::dbNet_create $block ${prefix}_tie_$tie]
            connect_pin $inst L_LO $net
            foreach input [lrange $inputs [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] {
                lassign $input load pin
                connect_pin $load $pin $net
            }
        }
        lappend cells [new_instance ${prefix}_tiehi sg13g2_tiehi]
        lappend clusters [list $prefix $grid_x $grid_y $x $y $moves $cells]
        incr number
    }
}
puts "clusters: [llength $clusters], spare cells: [expr {[llength $clusters] * ([llength $spare_cells] / 3 + $spare_ties + 1)}]"

# Place each cluster in the nearest free sites of its point
# The cells go widest first, each to the free span nearest the point. Where
# the rows are nearly full the flop, 38 sites wide, can land farther away
# than the gates, and the report below gives its distance.
remove_fillers
row_gaps
foreach cluster $clusters {
    lassign $cluster prefix grid_x grid_y x y moves cells
    set order [lsort -integer -decreasing -index 1 [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]]
    foreach item $order {
        lassign $item inst width
        lassign [take_gap $x $y $width] at row_y orient
        $inst setOrient $orient
        $inst setLocation [expr {$at}] $row_y
        $inst setPlacementStatus PLACED
    }
}

# Check that the spares sit on legal sites
set chosen {}
foreach cluster $clusters {
    foreach inst [lindex $cluster 6] {
        dict set chosen [$inst getName] [$inst getLocation]
    }
}
detailed_placement
check_placed_cells $before
set shifted 0
dict for {name location} $chosen {
    if {[[$block findInst $name] getLocation] ne $location} {
        puts "legalizer moved $name"
        incr shifted
    }
}
puts "spares moved by the legalizer: $shifted"

# Fix the spares where they landed and report each cluster
file mkdir $flow_dir/spares
set out [open $flow_dir/spares/clusters.tsv w]
puts $out "# cluster grid_x_um grid_y_um seed_x_um seed_y_um centre_x_um centre_y_um spread_um moved_out"
set worst 0.0
foreach cluster $clusters {
    lassign $cluster prefix grid_x grid_y x y moves cells
    set xs {}
    set ys {}
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        lassign [centre $inst] cell_x cell_y
        lappend xs $cell_x
        lappend ys $cell_y
    }
    set centre_x [mean $xs]
    set centre_y [mean $ys]
    set spread 0
    foreach cell_x $xs cell_y $ys {
        set spread [expr {max($spread, abs($cell_x - $centre_x) + abs($cell_y - $centre_y))}]
    }
    set worst [expr {max($worst, $spread / double($dbu))}]
    puts $out [format "%s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %d" $prefix [expr {$grid_x / double($dbu)}] \
        [expr {$grid_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$spread / double($dbu)}] $moves]
}
close $out
puts [format "largest distance from a cluster's centre to one of its cells: %.1f um" $worst]

# Route the tie nets
set result [follow_edits]
puts "placement and global route: $result"
if {[check_unconnected_inputs]} {
    error "inputs left open"
}
check_start_cells
save_stage spares def
