# Hand-off timing view

source [file join [file dirname [info script]] common.tcl]

# Open one corner alone
# With both corners in one session, the fast view can take the slow
# corner's clock-to-output, which hides hold misses at the chip.
set corner $::env(CORNER)
read_db $flow_dir/final/$design.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set dir $::env(HANDOFF_DIR)
read_constraints $dir/${design}_func.sdc
read_spef $flow_dir/final/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
label_view $dir/${design}_$corner.lib "/* Rouen-CHE $corner timing view, written by flow/timing_model.tcl */"
puts "== $corner timing view done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
