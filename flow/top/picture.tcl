foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply grid that would hide them
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
