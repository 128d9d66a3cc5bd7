# Layout stage procedures

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set flow_dir $::env(FLOW_BUILD)
set stage_start [clock milliseconds]

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    puts "== open $stage"
    read_db $::flow_dir/$stage/$::design.odb
    read_libraries
}

# Read an SDC and stop on any warning, so that a constraint that matches
# nothing can't pass unnoticed.
proc read_constraints {sdc} {
    puts "== read $sdc"
    tee -variable log [list read_sdc $sdc]
    if {[regexp -nocase -line {^.*warning.*$} $log line]} {
        error "$sdc: $line"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

proc save_stage {stage args} {
    set dir $::flow_dir/$stage
    file mkdir $dir
    write_db $dir/$::design.odb
    if {"def" in $args} {
        write_def $dir/$::design.def
    }
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "== %s done in %.1f s" $stage $seconds]
    set out [open $dir/runtime.txt w]
    puts $out [format "%s %.1f s" $stage $seconds]
    close $out
}

# Head a hand-off view with its own title
# The writer's first line names the tool that wrote the file, which the
# committed views leave to tools/README.rst.
proc label_view {path title} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {^[^\n]*generated-by[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set file [open $path w]
    puts -nonewline $file "$title\n$text"
    close $file
}

