# LAYOUT PICTURE
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Supply nets hidden: the grid would cover the cells and wires below.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
