foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# a close-up of an area shows the supply wiring; the whole die hides it, since it would hide the cells
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -resolution $resolution -area $::env(PICTURE_AREA) $::env(PICTURE)
} else {
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
}
