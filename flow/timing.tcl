# Placed timing, function mode

source [file join [file dirname [info script]] common.tcl]
open_stage place

read_constraints $::env(FUNC_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# List unconstrained endpoints
# Here the first scan data pin of each chain counts as unconstrained, since
# the scan inputs have only a max delay in function mode. The place stage
# fails on the flow constraints' list instead.
set dir $flow_dir/place
check_setup -verbose -unconstrained_endpoints > $dir/check_setup_func.rpt

# Report the slow corner
set summary $dir/timing_summary.rpt
file delete $summary
foreach command {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_checks -path_group stall_fanout -format end -digits 3}
} {
    tee -file $summary -append $command
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $dir/timing_paths.rpt
report_checks -path_group stall_fanout -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $dir/timing_stall_fanout.rpt
puts "== timing done in [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
