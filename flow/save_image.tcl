foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Scale\ bar} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
