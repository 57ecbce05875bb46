read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires would hide the cells at this scale.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
