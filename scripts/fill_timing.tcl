# Worst slacks of one mode

if {[catch {
    source [file join [file dirname [info script]] timing_design.tcl]

    # Report the worst setup and hold path at each corner
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                error "$corner $check: no path"
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                error "$corner $check: slack '$slack' is not a number"
            }
            puts [format "slack %-5s %-5s %7.3f ns, %s to %s" $corner $check $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }

    # Count the slew, capacitance and fanout misses
    puts [format "limits slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
} message]} {
    puts "error: $message"
    exit 1
}
