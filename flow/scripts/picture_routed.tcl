read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# signal wires over the cells, without the supply grid, fill and pin markers
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Shape Types/Pins} false} \
    $::env(IMAGE)
