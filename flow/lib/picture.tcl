# LAYOUT PICTURE
proc flow_save_picture {lefs def image width} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  # Supply rails and straps would cover the cells, and cells this small are drawn only
  # in the detailed view.
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $image
}
