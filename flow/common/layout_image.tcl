# Layout picture from a DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave the supply rails out, so that cells, banks and pins show
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
puts "layout image: wrote $::env(IMAGE_FILE)"
