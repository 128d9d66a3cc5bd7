# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the cells without the power grid
save_image -width $::env(LAYOUT_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PNG)
