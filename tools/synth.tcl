# Rouen-CHE synthesis

lassign $argv out_dir lanes threads view
set rtl_files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out_dir
puts "synthesis of rouen_che, LANES=$lanes, $view view, into $out_dir"

# Read the libraries
# The standard cells come first, so that they set the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that later steps add
# Scan flops and lockup latches come with scan insertion, delay cells with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold}

# Free the clock gate
# The library bars sg13g2_slgcp_1, but the RTL places it on purpose behind its clock-gate wrapper.
unset_dont_use sg13g2_slgcp_1

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units for counting
# The unit view keeps each unit as a module, optimized across its borders, only to count its cells. The netlist for
# layout is built flat, which gave fewer cells and more slack.
if {$view eq "units"} {
    set_keep_hierarchy -all -across
}

# Keep the memory test's borders
# The ECO view keeps the new memory-test modules whole, so that the layout ECO
# finds their ports by name and copies their cells into the 1.0 database.
if {$view eq "eco"} {
    set_keep_hierarchy -ports che_mbist che_mbist_collar*
}

# Keep the revision unit whole
# The spares view also keeps che_revision and each che_metal_tie, so that no
# constant passes their borders and the ECO finds REVISION's read data by
# name. Both cells of each metal-programmable bit are kept, the unread one
# included, so that a metal-only change can move the bit's net to it.
if {$view eq "spares"} {
    set_keep_hierarchy -ports che_mbist che_mbist_collar* che_revision che_metal_tie
}

# Read the design
read_rtl -top rouen_che -parameter LANES=$lanes {*}$rtl_files
if {$view eq "spares"} {
    set metal_cells [get_cells -hierarchical {u_high u_low}]
    if {[llength $metal_cells] != 8} {
        error "expected the 8 cells of the four metal-programmable bits, found [llength $metal_cells]"
    }
    foreach cell $metal_cells {
        set_dont_touch $cell
    }
}
read_sdc -read_dir $::env(SIGNOFF_HOME) constraints/func.sdc

# Synthesize
set_thread_count $threads
if {$view eq "units"} {
    synthesize
} else {
    synthesize -stages $out_dir/stages
}
report_results

# Count cells by unit
if {$view eq "units"} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set units {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![regexp {^(u_[^/]+)/} $name -> unit]} {
            set unit top
        }
        if {$unit ni $units} {
            lappend units $unit
            set cells($unit) 0
            set flops($unit) 0
            set macros($unit) 0
            set area($unit) 0.0
        }
        incr cells($unit)
        if {[get_property $cell is_macro]} {
            incr macros($unit)
        } else {
            incr flops($unit) [dict exists $registers $name]
        }
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
    set file [open $out_dir/cells.rpt w]
    puts $file "Cells by unit, LANES=$lanes, from the unit view (areas in um2)"
    set row "%-16s %8s %10s %7s %12s"
    puts $file [format $row unit cells registers macros area]
    foreach unit [lsort $units] {
        puts $file [format $row $unit $cells($unit) $flops($unit) $macros($unit) [format %.0f $area($unit)]]
    }
    set total {0 0 0 0.0}
    foreach unit $units {
        set total [lmap sum $total add [list $cells($unit) $flops($unit) $macros($unit) $area($unit)] {expr {$sum + $add}}]
    }
    puts $file [format $row total {*}[lrange $total 0 2] [format %.0f [lindex $total 3]]]
    close $file
    puts "wrote $out_dir/cells.rpt"
    exit 0
}

# Report area and slow paths
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -group_path_count 20 > $out_dir/paths.rpt

# Write the flat netlist
if {$view in {eco spares}} {
    write_netlist -flat -paths $out_dir/rouen_che.v
} else {
    write_netlist -flat $out_dir/rouen_che.v
}
puts "wrote $out_dir/rouen_che.v"
