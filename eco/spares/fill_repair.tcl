# Spare cells and revision ECO: repair against the metal fill

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] spares_common.tcl]
open_corners wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lock_start_cells
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_kept_new [plain_name [$inst getName]]]
        && [$inst isPlaced] && [[$inst getMaster] getName] ni $fill_cells} {
        $inst setPlacementStatus LOCKED
    }
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
set dir $flow_dir/route
file mkdir $dir
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Add the fill of the routed layout as one grounded special net
# The fill is floating, but the extractor takes a special net's shapes as
# ground, which bounds its effect from above, as the fill timing does.
set fill_net [odb::dbNet_create $block fill_grounded]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set file [open $::env(FILL_RECTS)]
gets $file header
if {$header ne "units [$block getDefUnits]"} {
    error "$::env(FILL_RECTS): '$header', but the database has [$block getDefUnits] units per um"
}
set layers {}
set count 0
while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        dict set layers $name [[ord::get_db_tech] findLayer $name]
    }
    odb::dbSBox_create $fill_wire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
}
close $file
puts "fill rectangles: $count"

# Find the paths and nets that miss with the fill
proc fill_timing {dir label} {
    corner_parasitics $dir
    set setup [worst_slack -max -corner slow]
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit, with the fill" \
        $label $setup $hold $limits]
    list $setup $hold $limits
}
lassign [fill_timing $dir "before repair"] setup hold limits

# Open the failing paths to repair
# Every cell keeps its place. The cells and nets of the paths that miss the
# margin with the fill, and the nets over a limit, may take buffers and
# their drivers another size. All else stays as it is.
keep_start_design
keep_spares
set open_cells {}
set open_nets {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max $eco_fill_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[is_kept_new [plain_name $name]]} continue
        if {[get_property $pin direction] eq "output"} {
            dict set open_cells $name 1
        }
        dict set open_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [catch {get_property $pin instance} inst] || $inst eq ""} continue
    if {[is_kept_new [plain_name [get_full_name $inst]]]} continue
    dict set open_cells [get_full_name $inst] 1
    dict set open_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach name [dict keys $open_cells] {
    unset_dont_touch [get_cells $name]
}
foreach name [dict keys $open_nets] {
    unset_dont_touch [get_nets $name]
}
puts "open to repair: [dict size $open_cells] cells, [dict size $open_nets] nets"

# Repair with the fill's parasitics
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_fill_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Route the changes without the fill
odb::dbNet_destroy $fill_net
lassign [split $route_layers -] bottom_layer top_layer
set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -output_drc $dir/drc.rpt] -extract_args [list -ext_model_file $extraction_rules]]
puts "detailed route: $result"
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -output_drc $dir/drc_antenna.rpt]]
    set antennas [check_antennas -report_file $dir/antenna.rpt]
    puts "antenna violations after repair: $antennas"
}

# Record each change
set out [open $dir/fill_repair.rpt w]
puts $out "# change cell master_before master_after"
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    if {![dict exists $masters $name]} {
        puts $out "added $name - $master"
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        puts $out "resized $name [dict get $masters $name] $master"
        incr resized
    }
}
close $out
puts "fill repair: $resized cells resized, $added cells added"

# Time again without the fill
corner_parasitics $dir
puts [format "after repair: setup %.3f ns, hold %.3f ns on extracted parasitics without the fill" \
    [worst_slack -max -corner slow] [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]

# Fill the rows and give the cells their status back
filler_placement $fill_cells
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[is_kept_new $name]} {
        $inst setPlacementStatus FIRM
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
check_supplies
check_placement -verbose
check_start_cells
save_stage route
