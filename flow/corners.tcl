# Two-corner sessions

proc open_corners {stage} {
    puts "== open $stage at the slow and fast corners"
    read_db $::flow_dir/$stage/$::design.odb
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# Early and late arrival of a rising clock at a pin
proc clock_arrival {pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# Write slack, latency and skew of both corners
# Latency is the mean of early and late arrival at each register, macros
# left out, and skew the spread of these.
proc report_corners {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        puts $out [format "%-5s setup wns %8.3f tns %9.3f  hold wns %8.3f tns %9.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    foreach clock {clk_core clk_reg} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] ref_name] ni $::sram_masters} {
                lappend pins $pin
            }
        }
        foreach corner {slow fast} {
            set latencies [lsort -real [lmap pin $pins {
                lassign [clock_arrival $pin $corner] early late
                expr {($early + $late) / 2.0}
            }]]
            set low [lindex $latencies 0]
            set high [lindex $latencies end]
            puts $out [format "%-8s %-5s registers %5d latency %.3f to %.3f skew %.3f" \
                $clock $corner [llength $latencies] $low $high [expr {$high - $low}]]
        }
    }
    close $out
    puts "== [file tail $file]"
    puts [exec cat $file]
}

# Compare each SRAM's clock with its data-out registers'
# The read path binds at the slow corner, so an SRAM clocked after the
# earliest of its registers fails there.
proc check_sram_clocks {file} {
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
        dict set flops [get_full_name $cell] 1
    }
    set out [open $file w]
    set late {}
    foreach sram [get_cells -hierarchical *u_macro] {
        set name [get_full_name $sram]
        set registers {}
        foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
            set register [get_full_name [$pin instance]]
            if {[dict exists $flops $register]} {
                dict set registers $register 1
            }
        }
        if {![dict size $registers]} {
            error "$name drives no register"
        }
        foreach corner {slow fast} {
            lassign [clock_arrival [get_pins $name/A_CLK] $corner] early late_arrival
            set sram_time [expr {($early + $late_arrival) / 2.0}]
            set first 1e9
            foreach register [dict keys $registers] {
                lassign [clock_arrival [get_pins $register/CLK] $corner] early late_arrival
                set first [expr {min($first, ($early + $late_arrival) / 2.0)}]
            }
            puts $out [format "%-34s %-5s sram %.3f first data-out register %.3f (%d registers)" \
                $name $corner $sram_time $first [dict size $registers]]
            if {$corner eq "slow" && $sram_time > $first} {
                lappend late $name
            }
        }
    }
    close $out
    puts [exec cat $file]
    if {[llength $late]} {
        error "clocked after their data-out registers: $late"
    }
}
