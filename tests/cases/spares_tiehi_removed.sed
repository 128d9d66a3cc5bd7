# Remove the tie-high of METAL bit 2
/^ *- u_revision\.g_metal\\\[2\\\]\.u_metal_tie\.u_high /d
s/ ( u_revision\.g_metal\\\[2\\\]\.u_metal_tie\.u_high L_HI )//
