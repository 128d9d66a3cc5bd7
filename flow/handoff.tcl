# Hand-off abstract and constraints

source [file join [file dirname [info script]] common.tcl]
open_stage final

# Read one mode on the routed tree
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints $mode.sdc]
read_spef $flow_dir/final/${design}_slow.spef
set dir $::env(HANDOFF_DIR)
file mkdir $dir

# Write the abstract
# Metal1 to TopMetal1 are taken whole over the die, so the chip routes
# across the block on TopMetal2 alone.
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
    label_view $dir/$design.lef "# Rouen-CHE abstract, written by flow/handoff.tcl"
}

# Write the constraints without drivers
# The driving cells stand for the chip's outside of the block, which the
# chip's own netlist replaces. Left in, they would also add their delay to
# every arc of the timing views. write_sdc gives every constraint flat, so
# the file sources nothing.
set sdc_file $dir/${design}_$mode.sdc
write_sdc -digits 4 $sdc_file
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell\M}]
puts "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
foreach line $kept {
    if {[regexp {^\s*source\M} $line]} {
        error "$sdc_file sources another file: $line"
    }
}
set file [open $sdc_file w]
puts -nonewline $file [join $kept \n]
close $file
label_view $sdc_file "# Rouen-CHE $mode-mode constraints, written by flow/handoff.tcl"
puts "== hand-off $mode constraints done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
