# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# Sum the scan netlist
# Each flop counts at its scan twin's area, as the twins replace them before
# placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
# The die is 1.5:1 and the core, inside fixed margins, holds the scan netlist
# at the target utilization. Solve (a*h - 2*mx) * (h - 2*my) = core area.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set a $die_aspect
set b [expr {-2.0 * ($core_margin_x + $a * $core_margin_y)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_width [expr {round(($a * $die_height - 2.0 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $core_margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Align tracks with the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Record the outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
file mkdir $flow_dir/floorplan
set report [open $flow_dir/floorplan/floorplan.rpt w]
foreach {name value} [list \
        die_width_um $die_width die_height_um $die_height \
        core_width_um $core_width core_height_um $core_height \
        scan_cell_area_um2 $cell_area macro_area_um2 $macro_area \
        utilization_pct $utilization] {
    puts $report [format "%-20s %.3f" $name $value]
    puts [format "%-20s %.3f" $name $value]
}
close $report

save_stage floorplan def
