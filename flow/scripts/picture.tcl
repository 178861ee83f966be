read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the signal layers, without the supply grid
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE)
