# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage chains

read_constraints $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers

# Split the tie nets into cells beside their loads
foreach tie_port $tie_ports {
    repair_tie_fanout $tie_port
}

# Repair slew, load and fanout
# This buffers the scan enable into a tree as well, since the flow's
# constraints leave it free.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
check_supplies

# Check for unconstrained endpoints
set dir $flow_dir/place
file mkdir $dir
check_setup -verbose -unconstrained_endpoints > $dir/check_setup.rpt
set file [open $dir/check_setup.rpt]
set unconstrained [regexp -all -line {^\s*\S} [read $file]]
close $file
if {$unconstrained} {
    error "unconstrained endpoints: see $dir/check_setup.rpt"
}

# Write the layout and its netlist
report_design_area
write_def $dir/$design.def
write_verilog $dir/$design.v

save_stage place
