# LAYOUT PICTURE
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)

save_image -width 900 $::env(IMAGE)
