# Extraction with the metal fill

source [file join [file dirname [info script]] common.tcl]

set rects_file $::env(FILL_RECTS)
set out_dir $::env(FILL_TIMING_DIR)

read_db $flow_dir/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the fill as one grounded special net
# The fill is floating, but the extractor takes a special net's shapes as
# ground. Each wire beside the fill then sees its full coupling as load,
# which bounds the floating fill's effect from above.
set net [odb::dbNet_create $block fill_grounded]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# Read the fill rectangles
set file [open $rects_file]
gets $file header
if {$header ne "units [$block getDefUnits]"} {
    error "$rects_file: '$header', but the database has [$block getDefUnits] units per um"
}
set counts {}
while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $counts $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "$rects_file: no layer $name"
        }
        dict set layers $name $layer
        dict set counts $name 0
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    dict incr counts $name
}
close $file
dict for {name count} $counts {
    puts "fill $name: $count rectangles"
}

# Extract
file mkdir $out_dir
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/${design}_nominal.spef

# Scale each corner's capacitance
set file [open $out_dir/${design}_nominal.spef]
set nominal [read $file]
close $file
foreach {corner scale} $corner_capacitance {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
        error "$out_dir/${design}_nominal.spef has no capacitance unit of 1 PF"
    }
    set file [open $out_dir/${design}_$corner.spef w]
    puts -nonewline $file $text
    close $file
}
puts "== extraction with fill done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
