# Drop top-level outputs from a netlist

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Take the ports out of the header
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list]} {
    error "$source: no header for module $top"
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$list]]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        error "$source: $top has no port $port"
    }
    set names [lreplace $names $at $at]
}
set text [string replace $text {*}$list [join $names ", "]]

# Declare them as wires
foreach port $ports {
    if {![regsub "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
        error "$source: no output declaration for $port"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "dropped [join $ports {, }] from $top in $target"
