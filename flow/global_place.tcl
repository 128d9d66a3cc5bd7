# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage scan

# Drop the synthesis buffers
# Buffers that drive a port stay, or two ports that synthesis fed from one
# register would end up on one net.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $buffer_cells [[$inst getMaster] getName]]} continue
    set drives_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            set drives_port 1
        }
    }
    if {!$drives_port} {
        lappend buffers [$inst getName]
    }
}
remove_buffers {*}$buffers

# Place for wire length and routability
# Timing-driven placement stays off on this kit while scan is inserted.
# Repair follows the stitching.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_placement -routability_driven -density $place_density

save_stage global_place
