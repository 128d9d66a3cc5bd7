# Stage paths for retiming

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

proc input_file {variable} {
    set path [setting $variable]
    if {![file readable $path]} {
        error "$variable: cannot read $path"
    }
    return $path
}

# Register groups of each pipeline
# Input and output groups keep their place, so that the latency from the
# pipeline's input to its output stays fixed. The rounding settings are
# loaded once per set and hold until the next, so a retimed design may copy
# them at will.
set pipelines {
    mac0 {complex MAC of antenna 0, operand to accumulator in 3 cycles} {
        operand          input    {u_matrix.ant0_a_re* u_matrix.ant0_a_im* u_matrix.ant0_b_re* u_matrix.ant0_b_im*}
        operand_control  input    {u_matrix.operand_valid* u_matrix.operand_first* u_matrix.operand_conj*}
        product          internal {u_matrix.u_cmac0.re_re* u_matrix.u_cmac0.im_im* u_matrix.u_cmac0.re_im*
                                   u_matrix.u_cmac0.im_re*}
        product_control  internal {u_matrix.u_cmac0.product_*}
        sum              internal {u_matrix.u_cmac0.sum_re* u_matrix.u_cmac0.sum_im*}
        sum_control      internal {u_matrix.u_cmac0.sum_valid* u_matrix.u_cmac0.sum_first*}
        accumulator      output   {u_matrix.u_cmac0.acc_re* u_matrix.u_cmac0.acc_im*}
    }
    mac1 {complex MAC of antenna 1, operand to accumulator in 3 cycles} {
        operand          input    {u_matrix.ant1_a_re* u_matrix.ant1_a_im* u_matrix.ant1_b_re* u_matrix.ant1_b_im*}
        operand_control  input    {u_matrix.operand_valid* u_matrix.operand_first* u_matrix.operand_conj*}
        product          internal {u_matrix.u_cmac1.re_re* u_matrix.u_cmac1.im_im* u_matrix.u_cmac1.re_im*
                                   u_matrix.u_cmac1.im_re*}
        product_control  internal {u_matrix.u_cmac1.product_*}
        sum              internal {u_matrix.u_cmac1.sum_re* u_matrix.u_cmac1.sum_im*}
        sum_control      internal {u_matrix.u_cmac1.sum_valid* u_matrix.u_cmac1.sum_first*}
        accumulator      output   {u_matrix.u_cmac1.acc_re* u_matrix.u_cmac1.acc_im*}
    }
    response {combined-response rounding to 12 bits, accumulator to write data in 2 cycles} {
        accumulator      input    {u_matrix.u_cmac0.acc_re* u_matrix.u_cmac0.acc_im* u_matrix.u_cmac1.acc_re*
                                   u_matrix.u_cmac1.acc_im*}
        term             input    {u_matrix.acc_term*}
        settings         static   {u_matrix.cr_half* u_matrix.cr_shift_q*}
        biased           internal {u_matrix.ant0_re_biased* u_matrix.ant0_im_biased* u_matrix.ant1_re_biased*
                                   u_matrix.ant1_im_biased*}
        biased_control   internal {u_matrix.response_valid* u_matrix.response_entry*}
        write_data       output   {u_matrix.comb_wdata*}
        write_control    output   {u_matrix.comb_en* u_matrix.comb_write* u_matrix.comb_addr*}
    }
    block {correlation-block rounding to 16 bits, accumulator to write data in 4 cycles} {
        accumulator      input    {u_matrix.u_cmac0.acc_re* u_matrix.u_cmac0.acc_im* u_matrix.u_cmac1.acc_re*
                                   u_matrix.u_cmac1.acc_im*}
        term             input    {u_matrix.acc_term*}
        settings         static   {u_matrix.block_shift_q* u_matrix.guard_mask* u_matrix.sticky_mask*}
        summed           internal {u_matrix.block_re_lower* u_matrix.block_re_upper* u_matrix.block_im_lower*
                                   u_matrix.block_im_upper*}
        summed_control   internal {u_matrix.summed*}
        shifted          internal {u_matrix.quotient_re* u_matrix.quotient_im* u_matrix.guard_re* u_matrix.guard_im*
                                   u_matrix.sticky_re* u_matrix.sticky_im*}
        shifted_control  internal {u_matrix.shifted*}
        rounded          internal {u_matrix.rounded_re* u_matrix.rounded_im*}
        rounded_control  internal {u_matrix.rounded$* u_matrix.rounded_entry* u_matrix.rounded_twin*}
        twin             internal {u_matrix.twin_im*}
        twin_control     internal {u_matrix.twin_pending*}
        write_data       output   {u_matrix.corr_wdata*}
        write_control    output   {u_matrix.corr_en* u_matrix.corr_addr*}
    }
}
set limit_count 20

if {[catch {
    set start_time [clock milliseconds]
    set netlist_file [input_file RETIMING_NETLIST]
    set sdc_file [input_file RETIMING_SDC]
    set report_file [setting RETIMING_REPORT]
    set full_file [file rootname $report_file]_full.rpt
    set layout [setting RETIMING_LAYOUT]
    set wires [setting RETIMING_WIRES]
    if {$wires eq "extracted"} {
        set spef_file [input_file RETIMING_SPEF]
    } elseif {$wires eq "ideal"} {
        set spef_file none
    } else {
        error "RETIMING_WIRES is '$wires', not extracted or ideal"
    }
    file mkdir [file dirname $report_file]
    set_thread_count $thread_count

    # Silence the warning on the two asynchronous clocks
    # The timer repeats it into every captured path report.
    suppress_message STA 1010

    # Read the layout views and the slow corner
    foreach lef $lef_files {
        puts "read LEF $lef"
        read_lef $lef
    }
    foreach lib $slow_libs {
        puts "read Liberty $lib"
        read_liberty $lib
    }
    puts "read netlist $netlist_file"
    read_verilog $netlist_file
    link_design $design

    # Read the constraints with the built clock tree
    # The port budgets take the registers' mean clock arrival once the tree is built.
    set ::clock_tree_built 1
    puts "read SDC $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # Read the parasitics, or leave every net with its pin loads alone
    if {$wires eq "extracted"} {
        puts "read SPEF $spef_file"
        read_spef $spef_file
    } else {
        puts "no parasitics: ideal wires"
        set_wire_load_model -name Zero
    }
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set clock [get_clocks clk_core]
    set period [get_property $clock period]
    puts [format "worst setup slack %.4f ns, loaded in %.1f s" [worst_slack -max] \
        [expr {([clock milliseconds] - $start_time) / 1000.0}]]
} message]} {
    puts "error: $message"
    puts "FAIL retiming paths: the design did not load"
    exit 1
}

# Registers of a group, by pattern
# Layout names the tie cells of the register resets after their register,
# so the patterns also match those, which are left out.
proc group_cells {patterns} {
    set cells {}
    foreach cell [get_cells -quiet $patterns] {
        if {[dict exists $::registers [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no register matches $patterns"
    }
    return $cells
}

proc data_pins {cells} {
    set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
    if {[llength $pins] != [llength $cells]} {
        error "[llength $cells] registers but [llength $pins] data pins"
    }
    return $pins
}

proc output_pins {cells} {
    get_pins -quiet -of_objects $cells -filter "direction == output"
}

# Cells on a loop through a group
# A cell that both the group's outputs and its inputs reach lies on a hold or
# accumulate loop, which a retiming must leave with the group's register.
proc loop_cells {cells} {
    set inside {}
    foreach cell [get_fanout -from [output_pins $cells] -only_cells] {
        dict set inside [get_full_name $cell] 1
    }
    set loop {}
    foreach cell [get_fanin -to [data_pins $cells] -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $inside $name] && ![dict exists $::registers $name]} {
            dict set loop $name 1
        }
    }
    return $loop
}

proc instance_of {pin} {
    string range $pin 0 [expr {[string last / $pin] - 1}]
}

# Read one path of a full report into numbers and arcs
# Lines with a fanout count belong to output pins and carry a cell arc, the
# others to input pins and carry the wire from the driver. Any other line
# stops the run, so that a changed report format is never read as a shorter
# path.
proc parse_path {text} {
    set section head
    set path [dict create crpr 0.0 arcs {}]
    set previous ""
    foreach line [split $text \n] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line]} {
            continue
        }
        switch -regexp -matchvar match -- $line {
            {^Startpoint: (\S+)} { dict set path start_cell [lindex $match 1] }
            {^Endpoint: (\S+)} { dict set path end_cell [lindex $match 1] }
            {^\s+\(.*\)$} - {^Path Group: } - {^Path Type: max$} - {^Fanout\s+Delay\s+Time\s+Description$} {}
            {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \(rise edge\)$} {
                dict set path clock [lindex $match 3]
                set section [expr {$section eq "head" ? "launch" : "capture"}]
                if {$section eq "capture"} {
                    dict set path capture_edge [lindex $match 2]
                }
            }
            {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay \(propagated\)$} {
                dict set path ${section}_latency [lindex $match 1]
            }
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+clock uncertainty$} {
                dict set path uncertainty [expr {-[lindex $match 1]}]
            }
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism$} { dict set path crpr [lindex $match 1] }
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+library setup time$} -
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+output external delay$} {
                dict set path setup [expr {-[lindex $match 1]}]
            }
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+input external delay$} { dict set path input_delay [lindex $match 1] }
            {^\s*([-0-9.]+)\s+data (arrival|required) time$} {
                # The summary repeats both times, the arrival negated
                lassign $match - time kind
                if {![dict exists $path $kind]} {
                    dict set path $kind $time
                } elseif {abs(abs($time) - [dict get $path $kind]) > 0.00005} {
                    error "data $kind time $time in the summary differs from [dict get $path $kind]"
                }
            }
            {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} { dict set path slack [lindex $match 1] }
            {^\s*([-0-9.]+)\s+[v^] (\S+) \((\S+)\)$} {
                if {$section ne "capture"} {
                    error "clock pin without delay outside the capture clock: $line"
                }
                dict set path capture_pin [lindex $match 2]
            }
            {^\s*([0-9]+)\s+(-?[0-9.]+)\s+([-0-9.]+)\s+[v^] (\S+) \((\S+)\)$} {
                lassign $match - fanout delay time pin cell
                if {$previous eq ""} {
                    if {$cell ne "in"} {
                        error "output pin $pin before any input pin"
                    }
                    dict set path launch_pin $pin
                } elseif {[llength [dict get $path arcs]]} {
                    dict lappend path arcs [list cell $previous $pin $delay $cell]
                } else {
                    dict lappend path arcs [list clock_to_output $previous $pin $delay $cell]
                }
                set previous $pin
            }
            {^\s*(-?[0-9.]+)\s+([-0-9.]+)\s+[v^] (\S+) \((\S+)\)$} {
                lassign $match - delay time pin cell
                if {$previous eq ""} {
                    dict set path launch_pin $pin
                } else {
                    dict lappend path arcs [list wire $previous $pin $delay $cell]
                }
                set previous $pin
            }
            default {
                error "unread report line: $line"
            }
        }
    }
    foreach key {start_cell end_cell launch_latency capture_latency uncertainty setup arrival required slack
            launch_pin capture_pin} {
        if {![dict exists $path $key]} {
            error "the path report has no $key"
        }
    }
    if {[llength [dict get $path arcs]] < 2} {
        error "the path report holds [llength [dict get $path arcs]] arcs"
    }
    return $path
}

# Find, report and write the worst path of a selection
proc write_path {out full record selection loops} {
    set ends [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $out "nopath $record"
        return ""
    }
    if {[llength $ends] > 1} {
        error "$record: [llength $ends] path groups hold the worst path"
    }
    # Keep the slack before the report, which frees the path
    set end_slack [expr {[[lindex $ends 0] slack] * 1e9}]
    tee -quiet -variable text [list report_checks {*}$selection -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 -format full -fields {input_pins fanout} -digits 4]
    puts $full "== $record"
    puts $full $text
    set path [parse_path $text]
    if {abs([dict get $path slack] - $end_slack) > 0.00051} {
        error "$record: the report's slack [dict get $path slack] differs from $end_slack"
    }
    set gate 0.0
    set wire 0.0
    set clock_to_output 0.0
    foreach arc [dict get $path arcs] {
        lassign $arc kind from to delay
        switch $kind {
            cell { set gate [expr {$gate + $delay}] }
            wire { set wire [expr {$wire + $delay}] }
            clock_to_output { set clock_to_output $delay }
        }
    }
    puts $out [format "path %s slack %s gate %.4f wire %.4f clock_to_output %s setup %s launch %s capture %s crpr %s\
        uncertainty %s arrival %s required %s start %s end %s" $record [dict get $path slack] $gate $wire \
        $clock_to_output [dict get $path setup] [dict get $path launch_latency] [dict get $path capture_latency] \
        [dict get $path crpr] [dict get $path uncertainty] [dict get $path arrival] [dict get $path required] \
        [dict get $path start_cell] [dict get $path end_cell]]
    foreach arc [dict get $path arcs] {
        lassign $arc kind from to delay cell
        set line "arc $kind $from $to $delay $cell"
        if {$kind eq "cell" && [dict exists $loops [instance_of $to]]} {
            append line " loop [dict get $loops [instance_of $to]]"
        }
        puts $out $line
    }
    puts $out "end $record"
    return $path
}

if {[catch {
    set out [open $report_file w]
    set full [open $full_file w]
    puts $out "# Worst setup paths of the MAC and rounding pipelines, slow corner, $wires wires"
    puts $out "# Written by scripts/retiming_paths.tcl"
    puts $out "layout $layout"
    puts $out "netlist $netlist_file"
    puts $out "wires $wires"
    puts $out "parasitics $spef_file"
    puts $out "constraints $sdc_file"
    puts $out "libraries [join $slow_libs { }]"
    puts $out [format "clock %s period %.4f" [get_full_name $clock] $period]
    puts $full "# Worst setup paths of the MAC and rounding pipelines, slow corner, $wires wires"
    puts $full "# Written by scripts/retiming_paths.tcl from $netlist_file with $wires wires ($layout)"
    set path_count 0

    foreach {pipeline title groups} $pipelines {
        puts "== pipeline $pipeline: $title"
        puts $out "pipeline $pipeline $title"
        set cells {}
        set loops {}
        foreach {group role patterns} $groups {
            dict set cells $group [group_cells $patterns]
            puts $out "group $pipeline $group $role [llength [dict get $cells $group]] [join $patterns]"
            dict for {cell -} [loop_cells [dict get $cells $group]] {
                if {[dict exists $loops $cell]} {
                    error "$cell lies on the loops of [dict get $loops $cell] and $group"
                }
                dict set loops $cell $group
            }
        }
        puts "[dict size $loops] cells on register loops"

        # Worst path into each group, from any register or port
        foreach {group role patterns} $groups {
            if {$role ni {internal output}} {
                continue
            }
            set path [write_path $out $full "stage $pipeline $group" \
                [list -to [data_pins [dict get $cells $group]]] $loops]
            incr path_count
            if {$path ne ""} {
                puts [format "  into %-16s slack %s from %s" $group [dict get $path slack] [dict get $path start_cell]]
            }
        }

        # Worst path between each pair of groups
        foreach {from - -} $groups {
            foreach {to role -} $groups {
                if {$role ni {internal output}} {
                    continue
                }
                set path [write_path $out $full "pair $pipeline $from $to" \
                    [list -from [dict get $cells $from] -to [data_pins [dict get $cells $to]]] $loops]
                incr path_count
                if {$path ne ""} {
                    puts [format "  %-16s to %-16s slack %s" $from $to [dict get $path slack]]
                }
            }
        }
    }

    # Worst endpoints of the whole block
    puts "== worst $limit_count endpoints of clk_core"
    set endpoints [lmap end [find_timing_paths -path_group clk_core -path_delay max -group_path_count $limit_count \
        -endpoint_path_count 1 -sort_by_slack] { $end pin }]
    set rank 0
    foreach endpoint $endpoints {
        incr rank
        set path [write_path $out $full "limit $rank" [list -to $endpoint] {}]
        incr path_count
        puts [format "  %2d slack %s %s" $rank [dict get $path slack] [dict get $path end_cell]]
    }
    if {$rank != $limit_count} {
        error "clk_core has $rank endpoints, not $limit_count"
    }
    puts $out "done $path_count"
    close $out
    close $full
} message]} {
    puts "error: $message"
    puts "FAIL retiming paths: the report is incomplete"
    exit 1
}
puts [format "wrote %s and %s in %.1f s" $report_file $full_file [expr {([clock milliseconds] - $start_time) / 1000.0}]]
