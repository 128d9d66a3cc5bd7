# Power of each window with the open spare outputs

# Give every output pin on no net no toggles
# The spare cells' outputs and the unused tie of each METAL pair are on no net, so no window's activity reaches them,
# and the report refuses pins without activity. They switch nothing, so they are annotated with no toggles as soon
# as the design is read, that is when the report reads its constraints. An input on no net is an open and stops the
# run.
proc annotate_open_outputs {} {
    set outputs {}
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend outputs $name
            } else {
                lappend inputs $name
            }
        }
    }
    if {[llength $inputs]} {
        error "[llength $inputs] input pins are on no net, first [lindex $inputs 0]"
    }
    set counts [dict create]
    foreach name $outputs {
        dict incr counts [expr {[string match spare_* $name] ? "spare cells" : "other cells"}]
    }
    # Look each pin up alone with its brackets escaped once
    # The timer takes names as patterns, and in a list of them it lost the escapes of the METAL pairs' names.
    set pins {}
    foreach name $outputs {
        lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
    }
    if {[llength $pins] != [llength $outputs]} {
        error "[llength $outputs] output pins are on no net, but the timer finds [llength $pins] of them"
    }
    if {[llength $pins]} {
        set_power_activity -pins $pins -density 0 -duty 0
    }
    puts "open outputs: [llength $outputs] pins on no net annotated with no toggles ([join [lmap {kind count} $counts \
        {string cat "$count of $kind"}] {, }])"
}

rename ::read_sdc ::read_sdc_of_timer
proc ::read_sdc {args} {
    ::read_sdc_of_timer {*}$args
    if {[catch annotate_open_outputs message]} {
        puts "FAIL power report: $message"
        exit 1
    }
}

source [file join [file dirname [info script]] .. .. scripts power_report.tcl]
