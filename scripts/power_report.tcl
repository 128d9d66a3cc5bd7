# Power of each window at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

proc required_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        error "$variable: cannot read $path"
    }
    return $path
}

proc required_value {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

# Read a window's net activity
# Each line holds a net, its toggles, its density per ns and its duty.
proc read_activity {path} {
    set file [open $path]
    set activity [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] ||
                ![string is double -strict [lindex $fields 3]]} {
            close $file
            error "$path:$number: unparsed line: $line"
        }
        dict set activity [lindex $fields 0] [lrange $fields 2 3]
    }
    close $file
    return $activity
}

# Take the groups of a power report
proc read_groups {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set number {[-+0-9.eE]+}
    set groups [dict create]
    foreach {group key} {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total total} {
        if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching \
                leakage total]} {
            error "$path: no $group line"
        }
        dict set groups $key $total
        if {$key eq "total"} {
            dict set groups leakage $leakage
            dict set groups internal $internal
            dict set groups switching $switching
        }
    }
    return $groups
}

if {[catch {
    set corner [required_value POWER_CORNER]
    set libs [required_value POWER_LIBS]
    set def_file [required_file POWER_DEF]
    set spef_file [required_file POWER_SPEF]
    set sdc_file [required_file POWER_SDC]
    set index_file [required_file POWER_INDEX]
    set out_dir [required_value POWER_OUT]
    if {[info exists ::env(THREADS)] && [string is integer -strict $::env(THREADS)]} {
        set thread_count $::env(THREADS)
    }
    set_thread_count $thread_count
    file mkdir $out_dir
    set started [clock milliseconds]

    # Read the layout views and the corner's Liberty
    foreach lef $lef_files {
        puts "read LEF $lef"
        read_lef $lef
    }
    foreach lib $libs {
        if {![file readable $lib]} {
            error "cannot read Liberty $lib"
        }
        puts "read Liberty ($corner) $lib"
        read_liberty $lib
    }

    # Read the layout, its parasitics and the constraints
    puts "read DEF $def_file"
    read_def $def_file
    puts "read SPEF $spef_file"
    read_spef $spef_file
    set ::clock_tree_built 1
    puts "read SDC $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_cmd_units -time ns

    # Collect each signal net's pins once
    # The clock ports keep the clocks' own waveforms, as the timer takes no activity on them.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set nets [dict create]
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {$name in {VDD VSS}} {
            continue
        }
        set ports [get_ports -quiet $name]
        set inputs {}
        foreach port $ports {
            if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
                lappend inputs $port
            }
        }
        dict set nets $name [list [get_pins -quiet -of_objects $net] $inputs]
    }
    set engine_net [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins $engine_gate/GCLK]]]]
    puts "[dict size $nets] signal nets, clock ports $clock_ports; the engine clock is net $engine_net"
    puts "design read in [expr {([clock milliseconds] - $started) / 1000.0}] s"

    # Report each window
    set file [open $index_file]
    set header [split [gets $file] \t]
    set windows {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "$index_file: unparsed line: $line"
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend windows $row
    }
    close $file
    if {![llength $windows]} {
        error "$index_file lists no window"
    }

    set summary [list [join {name corner clock sequential combinational macro pad total leakage internal switching \
        engine_clock_density} \t]]
    foreach window $windows {
        set name [dict get $window name]
        set activity_file [dict get $window activity]
        if {![file readable $activity_file]} {
            error "window $name: cannot read $activity_file"
        }
        puts "== window $name at $corner: annotate from $activity_file"
        set activity [read_activity $activity_file]

        # Annotate every pin of every net
        set missing {}
        dict for {net objects} $nets {
            if {![dict exists $activity $net]} {
                lappend missing $net
                continue
            }
            lassign [dict get $activity $net] density duty
            lassign $objects pins inputs
            if {[llength $pins]} {
                set_power_activity -pins $pins -density $density -duty $duty
            }
            if {[llength $inputs]} {
                set_power_activity -input_ports $inputs -density $density -duty $duty
            }
        }
        if {[llength $missing]} {
            error "window $name: [llength $missing] nets have no activity, first [lindex $missing 0]"
        }
        set extra [expr {[dict size $activity] - [dict size $nets]}]
        if {$extra != 0} {
            error "window $name: the activity holds [dict size $activity] nets, the layout [dict size $nets]"
        }

        # Check that only top-level ports are left to the timer
        # Output ports have no power of their own.
        tee -quiet -variable annotation {report_activity_annotation -report_unannotated}
        set left 0
        set instance_pins {}
        set listing 0
        foreach line [split $annotation \n] {
            if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
                set left $count
            } elseif {[string match "Unannotated pins:*" $line]} {
                set listing 1
            } elseif {$listing && [string trim $line] ne "" && [string first / [string trim $line]] >= 0} {
                lappend instance_pins [string trim $line]
            }
        }
        if {[llength $instance_pins]} {
            error "window $name: [llength $instance_pins] instance pins without activity, first\
                [lindex $instance_pins 0]"
        }
        puts "window $name: $left top-level ports left to the timer"

        # Report and take the groups
        set report $out_dir/$name.rpt
        report_power -digits 6 > $report
        set groups [read_groups $report]
        set engine_density [lindex [dict get $activity $engine_net] 0]
        set line [list $name $corner]
        foreach key {clock sequential combinational macro pad total leakage internal switching} {
            lappend line [dict get $groups $key]
        }
        lappend line $engine_density
        lappend summary [join $line \t]
        puts [format "window %s at %s: total %.4f mW, clock %.4f, sequential %.4f, combinational %.4f, macro %.4f,\
            leakage %.4f; engine clock %.6f toggles per ns" $name $corner [expr {[dict get $groups total] * 1e3}] \
            [expr {[dict get $groups clock] * 1e3}] [expr {[dict get $groups sequential] * 1e3}] \
            [expr {[dict get $groups combinational] * 1e3}] [expr {[dict get $groups macro] * 1e3}] \
            [expr {[dict get $groups leakage] * 1e3}] $engine_density]
    }

    # Write the summary last, so that it exists only for a complete run
    set file [open $out_dir/power.tsv.tmp w]
    puts $file [join $summary \n]
    close $file
    file rename -force $out_dir/power.tsv.tmp $out_dir/power.tsv
    puts "wrote $out_dir/power.tsv, [llength $windows] windows in [expr {([clock milliseconds] - $started) / 1000.0}] s"
} message]} {
    puts "FAIL power report: $message"
    exit 1
}
