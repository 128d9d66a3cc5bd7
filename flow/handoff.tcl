# Hand-off abstract and constraints

source [file join [file dirname [info script]] common.tcl]
open_stage final

# Read the function mode on the routed tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef $flow_dir/final/${design}_slow.spef
set dir $::env(HANDOFF_DIR)
file mkdir $dir

# Write the abstract
# Metal1 to TopMetal1 are taken whole over the die, so the chip routes
# across the block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $dir/$design.lef

# Write the constraints without drivers
# The driving cells stand for the chip's outside of the block, which the
# chip's own netlist replaces. Left in, they would also add their delay to
# every arc of the timing views.
write_sdc -digits 4 $dir/$design.sdc
set file [open $dir/$design.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell\M}]
puts "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
set file [open $dir/$design.sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "== hand-off abstract and constraints done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
