foreach file $::env(LEF) {
  read_lef $file
}
read_def $::env(DEF)

# cells and macros by kind, no supply grid
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*Tap* false} \
  $::env(IMAGE)
