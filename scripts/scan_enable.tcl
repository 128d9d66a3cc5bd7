# Scan-enable network report

if {[catch {
    source [file join [file dirname [info script]] timing_design.tcl]

    # Report the worst paths from and to the test ports
    foreach {name from to} {
        scan_en  {scan_en}     {}
        scan_in  {scan_in[*]}  {}
        scan_out {}            {scan_out[*]}
    } {
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                if {$from ne ""} {
                    set paths [find_timing_paths -from [get_ports $from] -path_delay $delay -scene $corner \
                        -group_path_count 1]
                } else {
                    set paths [find_timing_paths -to [get_ports $to] -path_delay $delay -scene $corner \
                        -group_path_count 1]
                }
                if {[llength $paths] == 0} {
                    error "$name $corner $check: no timed path"
                }

                # Take the worst of the path groups
                set path {}
                foreach candidate $paths {
                    set candidate_slack [get_property $candidate slack]
                    if {![string is double -strict $candidate_slack]} {
                        error "$name $corner $check: slack '$candidate_slack' is not a number"
                    }
                    if {$path eq {} || $candidate_slack < $slack} {
                        set path $candidate
                        set slack $candidate_slack
                    }
                }
                puts [format "%-8s %s %-5s slack %8.3f ns, %s to %s" $name $corner $check $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }

    # Walk the buffer tree from the port
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set level 0
    set nets [list $port_net]
    set buffers 0
    set sinks [dict create]
    set widest 0
    while {[llength $nets] > 0} {
        set next {}
        set level_buffers 0
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    incr level_buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    dict incr sinks "$master/[[$iterm getMTerm] getName]"
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        if {$level_buffers > 0} {
            incr level
            incr buffers $level_buffers
            puts "tree level $level: $level_buffers buffers"
        }
        set nets $next
    }
    if {[dict size $sinks] == 0} {
        error "scan_en reaches no sink"
    }
    puts "tree: $buffers buffers in $level levels, largest fanout $widest"
    dict for {pin count} $sinks {
        puts [format "sinks %-24s %6d" $pin $count]
    }
} message]} {
    puts "error: $message"
    puts "FAIL scan-enable report: the report did not run"
    exit 1
}
puts "scan-enable report done"
