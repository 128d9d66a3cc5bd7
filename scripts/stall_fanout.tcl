# Stall fan-out slack

if {[catch {
    source [file join [file dirname [info script]] timing_design.tcl]

    set group stall_fanout
    set limit 0.0
    if {[info exists ::env(CHECK_LIMIT_NS)] && $::env(CHECK_LIMIT_NS) ne ""} {
        set limit $::env(CHECK_LIMIT_NS)
    }
    if {![string is double -strict $limit]} {
        error "slack limit '$limit' is not a number"
    }
    if {![sta::is_path_group_name $group]} {
        error "the constraints define no path group $group"
    }

    # Count the group's endpoints
    set endpoints [find_timing_paths -path_group $group -path_delay max -scene slow \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "$group: [llength $endpoints] endpoints"
    if {[llength $endpoints] == 0} {
        error "path group $group is empty"
    }

    # Report the worst setup and hold path at each corner
    set failed 0
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_group $group -path_delay $delay -scene $corner -group_path_count 1]
            if {[llength $paths] != 1} {
                error "$corner $check: [llength $paths] paths in $group"
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                error "$corner $check: slack '$slack' is not a number"
            }
            puts [format "%s %-5s slack %7.3f ns, %s to %s" $corner $check $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {$slack < $limit} {
                incr failed
            }
        }
    }
} message]} {
    puts "error: $message"
    puts "FAIL $group slack: the check did not run"
    exit 1
}

if {$failed} {
    puts "FAIL $group slack: $failed of 4 worst slacks below $limit ns"
    exit 1
}
puts "PASS $group slack: setup and hold at both corners at least $limit ns"
