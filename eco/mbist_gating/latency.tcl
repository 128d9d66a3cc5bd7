# Memory-test units' clock latency on extracted parasitics

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] gating_common.tcl]

puts "== open $::env(LATENCY_DB)"
read_db $::env(LATENCY_DB)
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
index_design

# Read each corner's extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LATENCY_SPEF)_$corner.spef
}

# Average each unit's clock arrivals
set latencies [unit_latencies]
dict for {unit item} $latencies {
    lassign $item slow fast count
    puts [format "%s: %d registers, latency %.3f ns slow, %.3f ns fast" $unit $count $slow $fast]
}
write_latencies $::env(LATENCY_OUT) $latencies
puts "wrote $::env(LATENCY_OUT)"
