# Spare cells and revision ECO procedures

source [file join [file dirname [info script]] .. mbist eco_common.tcl]

# Cells of a spare cluster, with the inputs that its tie-lows hold
set spare_cells {
    inv_0 sg13g2_inv_1 {A}
    inv_1 sg13g2_inv_1 {A}
    nand2_0 sg13g2_nand2_1 {A B}
    nand2_1 sg13g2_nand2_1 {A B}
    nor2_0 sg13g2_nor2_1 {A B}
    nor2_1 sg13g2_nor2_1 {A B}
    a21oi sg13g2_a21oi_1 {A1 A2 B1}
    o21ai sg13g2_o21ai_1 {A1 A2 B1}
    mux2 sg13g2_mux2_1 {A0 A1 S}
    xor2 sg13g2_xor2_1 {A B}
    buf sg13g2_buf_4 {A}
    flop sg13g2_sdfrbp_1 {CLK D RESET_B SCD SCE}
}
set spare_ties 4
set spare_tie_loads 8

# Setup margin of the repair against the metal fill
# The repair times the nets that it changes without the fill, so it keeps
# this much in hand on the failing paths.
set eco_fill_margin 0.3

# Grid of the clusters, in um
set spare_pitch 200.0
set macro_halo 10.0

# Cells that the repairs must leave alone: spares and METAL pairs
proc is_kept_new {name} {
    expr {[string match spare_* $name] || [string match {u_revision.g_metal\[*\].u_metal_tie.u_*} $name]}
}

# Hold the spares, the METAL pairs and their nets out of repair
proc keep_spares {} {
    set cells 0
    set nets {}
    foreach inst [$::block getInsts] {
        set name [plain_name [$inst getName]]
        if {![is_kept_new $name]} continue
        set_dont_touch [get_cells [$inst getName]]
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        set_dont_touch [get_nets $name]
    }
    puts "spares and METAL pairs kept out of repair: $cells cells, [dict size $nets] nets"
}

# Lock every cell placed so far, the 1.2 cells included
proc lock_placed_cells {} {
    set locked 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "locked $locked placed cells"
}

# Free sites of each row, as lists of {x_min x_max} in database units
proc row_gaps {} {
    set ::rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict set ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set taken {}
    set halo [expr {round($::macro_halo * [$::block getDbUnitsPerMicron])}]
    set height [[[lindex [$::block getRows] 0] getSite] getHeight]
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] getName] in $::fill_cells} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        foreach y [dict keys $::rows] {
            if {$y + $height > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                dict lappend taken $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        foreach y [dict keys $::rows] {
            if {$y + $height > [$box yMin] && $y < [$box yMax]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set ::gaps {}
    dict for {y row} $::rows {
        lassign $row x_min x_max
        set x $x_min
        set free {}
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach span $spans {
            lassign $span left right
            if {$left > $x} {
                lappend free [list $x [expr {min($left, $x_max)}]]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x_max} {
            lappend free [list $x $x_max]
        }
        dict set ::gaps $y $free
    }
}

# Find the free span of a width nearest a point, and take it
# Rows are searched outward from the point, so the search stops at the
# first row farther away than the best span found.
proc take_gap {x y width} {
    set best {}
    set best_distance 0
    set order [lsort -integer -index 1 [lmap row_y [dict keys $::gaps] {list $row_y [expr {abs($row_y - $y)}]}]]
    foreach item $order {
        lassign $item row_y dy
        if {$best ne {} && $dy > $best_distance} break
        lassign [dict get $::rows $row_y] x_min x_max orient site
        foreach span [dict get $::gaps $row_y] {
            lassign $span left right
            if {$right - $left < $width} continue
            set at [expr {min(max($x, $left), $right - $width)}]
            set at [expr {$x_min + (($at - $x_min + $site - 1) / $site) * $site}]
            if {$at + $width > $right} continue
            set distance [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$best eq {} || $distance < $best_distance} {
                set best [list $at $row_y]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "no free span of [expr {$width / 1000.0}] um in any row"
    }
    lassign $best at row_y
    set free {}
    foreach span [dict get $::gaps $row_y] {
        lassign $span left right
        if {$at >= $left && $at + $width <= $right} {
            if {$at > $left} {
                lappend free [list $left $at]
            }
            if {$at + $width < $right} {
                lappend free [list [expr {$at + $width}] $right]
            }
        } else {
            lappend free $span
        }
    }
    dict set ::gaps $row_y $free
    list $at $row_y [lindex [dict get $::rows $row_y] 2]
}

# Check that every cell placed before a stage is where it was
proc check_placed_cells {places} {
    set moved 0
    dict for {name location} $places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "$name was removed"
        }
        if {[$inst getLocation] ne $location} {
            puts "moved: $name"
            incr moved
        }
    }
    if {$moved} {
        error "$moved cells placed before this stage moved"
    }
    puts "cells placed before this stage: [dict size $places], none moved"
}

proc placed_cells {} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells || ![$inst isPlaced]} continue
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
