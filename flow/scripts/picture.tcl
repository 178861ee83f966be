read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins without any wire, so that the macros, the gaps at their pin edges and
# the pin sides stay in view
save_image -width $::env(WIDTH) \
    -display_option {{Shape Types/Routing/Segments} false} -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {{Shape Types/Special Routing/Segments} false} -display_option {{Shape Types/Special Routing/Vias} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
