# Core clock skew

if {[catch {
    source [file join [file dirname [info script]] timing_design.tcl]

    set clock_name clk_core
    set limit 0.6
    if {[info exists ::env(CHECK_LIMIT_NS)] && $::env(CHECK_LIMIT_NS) ne ""} {
        set limit $::env(CHECK_LIMIT_NS)
    }
    if {![string is double -strict $limit]} {
        error "skew limit '$limit' is not a number"
    }
    if {$clocks ne "propagated"} {
        error "clock skew needs propagated clocks"
    }

    # Collect the clock pins
    # all_registers takes the SRAMs too, since their Liberty has timing checks against A_CLK.
    set pins [all_registers -clock $clock_name -clock_pins]
    set macro_pins 0
    foreach pin $pins {
        if {[get_property [$pin instance] ref_name] in $sram_masters} {
            incr macro_pins
        }
    }
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            incr macros
        }
    }
    puts "$clock_name: [llength $pins] clock pins, $macro_pins of them on the $macros macros"
    if {[llength $pins] == 0} {
        error "no clock pins on $clock_name"
    }
    if {$macro_pins != $macros} {
        error "$macros macros, but $macro_pins macro clock pins on $clock_name"
    }

    # Read the late arrival of the rising edge at each pin
    # Late arrivals are compared with late arrivals, so the derates scale the spread but do not widen it.
    set failed 0
    foreach corner {slow fast} {
        set earliest {}
        set latest {}
        foreach pin $pins {
            set name [get_full_name $pin]
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            if {![regexp -line "^\\($clock_name \\^\\) r \[-0-9.]+:(\[-0-9.]+) " $text -> late]} {
                error "$corner: no rising arrival of $clock_name at $name in '[string trim $text]'"
            }
            if {$earliest eq "" || $late < [lindex $earliest 0]} {
                set earliest [list $late $name]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late $name]
            }
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts [format "%s earliest %.3f ns at %s" $corner {*}$earliest]
        puts [format "%s latest   %.3f ns at %s" $corner {*}$latest]
        puts [format "%s skew     %.3f ns, limit %.3f ns" $corner $skew $limit]
        if {$skew > $limit} {
            incr failed
        }
    }
} message]} {
    puts "error: $message"
    puts "FAIL clock skew: the check did not run"
    exit 1
}

if {$failed} {
    puts "FAIL clock skew: over $limit ns at $failed of 2 corners"
    exit 1
}
puts "PASS clock skew: within $limit ns at both corners"
