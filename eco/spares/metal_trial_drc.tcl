# Router's design rule check around the metal trial

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $thread_count

# Read the layout from its DEF
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DRC_DEF)

# Check the window and count the markers
# The window is given in um and passed to the checker in database units.
set units [[ord::get_db_block] getDefUnits]
set box {}
foreach value $::env(DRC_BOX) {
    lappend box [expr {round($value * $units)}]
}
puts "drc: checking $::env(DRC_DEF) in \{$::env(DRC_BOX)\} um"
drt::check_drc -box $box -output_file $::env(DRC_OUT)

set file [open $::env(DRC_OUT)]
set text [read $file]
close $file
set count [regexp -all -line {^\s*violation type:} $text]
puts "drc: $count markers in the window, listed in $::env(DRC_OUT)"
