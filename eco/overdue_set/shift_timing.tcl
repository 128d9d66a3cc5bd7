# Shift-mode timing of the routed layout

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
open_corners final

# Read the final extraction, then the shift constraints
set dir $flow_dir/final
foreach corner {slow fast} {
    read_spef -corner $corner $dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)

# Report both corners and the register-port crossing
set file $dir/shift_timing.rpt
set out [open $file w]
foreach corner {slow fast} {
    puts $out [format "%-5s setup wns %8.3f tns %9.3f  hold wns %8.3f tns %9.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set reg_to_core [get_cells {u_reg_cdc.request$* u_reg_cdc.reg_up$* u_reg_cdc.hold_*}]
set core_to_reg [get_cells {u_reg_cdc.core_ack$* u_reg_cdc.core_up$* u_reg_cdc.core_rdata*}]
set failing 0
foreach {name from clock} [list "register side to core" $reg_to_core clk_core "core to register side" $core_to_reg \
        clk_reg] {
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -from $from -to [get_clocks $clock] -corner $corner \
            -group_path_count 5000 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "no $name path at the $corner corner"
        }
        set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
        set below [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
        incr failing $below
        puts $out [format "%-22s %-5s endpoints %5d hold wns %8.3f failing %d" $name $corner [llength $slacks] \
            [lindex $slacks 0] $below]
    }
}
foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] ref_name] ni $sram_masters} {
                lappend pins $pin
            }
        }
        set latencies [lmap pin $pins {
            lassign [clock_arrival $pin $corner] early late
            expr {($early + $late) / 2.0}
        }]
        puts $out [format "%-8s %-5s registers %5d mean latency %.3f" $clock $corner [llength $latencies] \
            [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    }
}
close $out
puts [exec cat $file]
report_checks -path_delay min -from $reg_to_core -to [get_clocks clk_core] -group_path_count 5 -digits 3 \
    > $dir/shift_crossing_paths.rpt
report_checks -path_delay min -from $core_to_reg -to [get_clocks clk_reg] -group_path_count 5 -digits 3 \
    >> $dir/shift_crossing_paths.rpt
if {$failing} {
    puts "crossing paths short of hold in shift: $failing"
}
