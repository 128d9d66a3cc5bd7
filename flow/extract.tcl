# Extraction and routed timing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners final

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Extract
set dir $flow_dir/final
extract_parasitics -ext_model_file $extraction_rules
write_spef $dir/${design}_nominal.spef

# Scale each corner's capacitance
set file [open $dir/${design}_nominal.spef]
set nominal [read $file]
close $file
foreach {corner scale} $corner_capacitance {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
        error "$dir/${design}_nominal.spef has no capacitance unit of 1 PF"
    }
    set file [open $dir/${design}_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner $dir/${design}_$corner.spef
}

# Report both corners
report_corners $dir/timing_summary.rpt
check_sram_clocks $dir/sram_clocks.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $dir/timing_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $dir/timing_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
puts "== extraction and timing done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
