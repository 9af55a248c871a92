source flow/voq_slice/config.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# The picture shows the macros, the placed cells and the clock tree's wires. The supply grid, the
# signal wires and the fill would cover everything else at this size.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
