foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
# instances whose names match PICTURE_HIGHLIGHT are highlighted, and PICTURE_AREA (um) gives a close-up
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
if {[info exists ::env(PICTURE_AREA)]} {
  # the cells alone, without the wiring that would hide them
  save_image -resolution $resolution -area $::env(PICTURE_AREA) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE)
} else {
  save_image -resolution $resolution $::env(PICTURE)
}
