# Layout timing at two corners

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

set def_file [required_file CHECK_DEF]
set sdc_file [required_file CHECK_SDC]
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
    error "CHECK_CLOCKS is '$clocks', not propagated or ideal"
}
set_thread_count $thread_count

# Read the layout views
foreach lef $lef_files {
    puts "read LEF $lef"
    read_lef $lef
}

# Read each corner's Liberty
set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
    foreach lib $libs {
        puts "read Liberty ($corner) $lib"
        read_liberty -corner $corner $lib
    }
}

# Read the layout
puts "read DEF $def_file"
read_def $def_file
set block [ord::get_db_block]
puts "[llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the constraints
# The port budgets take the registers' mean clock arrival once the tree is built.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
puts "read SDC $sdc_file"
read_sdc $sdc_file
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "clocks $clocks"

# Read or estimate the parasitics
set spef_files {}
foreach corner {slow fast} {
    set variable CHECK_SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set spef_files $corner [required_file $variable]
    }
}
if {[dict size $spef_files] == 2} {
    dict for {corner spef} $spef_files {
        puts "read SPEF ($corner) $spef"
        read_spef -corner $corner $spef
    }
} elseif {[dict size $spef_files] == 0} {
    puts "estimate parasitics from placement with $rc_script"
    source $rc_script
    estimate_parasitics -placement
} else {
    error "extracted parasitics for one corner only: [dict keys $spef_files]"
}
