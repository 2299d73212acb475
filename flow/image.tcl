# LAYOUT PICTURE
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells and macros only: the supply grid would hide the placement.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
