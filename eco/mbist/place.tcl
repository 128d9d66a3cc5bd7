# Memory test ECO: place the new cells beside the 1.0 layout

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
open_stage import
set block [ord::get_db_block]
source $flow_dir/eco_state.tcl
lock_start_cells

# Seed each new cell at the middle of the pins it connects to
seed_new_cells

# Legalize the new cells near their seeds
# The legalizer moves each cell the least way to a free site, so a test pin's
# register stays at its pin. The fillers make way for them first.
remove_fillers
detailed_placement

# Place and route the new cells, moving no 1.0 cell
set result [follow_edits]
puts "placement and global route: $result"
check_start_cells
save_stage place
