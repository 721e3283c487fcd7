# Placed picture of scupper_ctu

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without the power grid
# Cells show only at some 4 pixels a micron, so the picture is drawn large
# and made smaller afterwards.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "placed picture: wrote $::env(IMAGE_FILE)"
