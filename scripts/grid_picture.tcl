# Power grid picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the two top layers and the block outlines alone, over the whole die or one area of it
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image -width $::env(PICTURE_WIDTH) {*}$area -display_option {Layers/* false} -display_option {Layers/TopMetal1 true} \
  -display_option {Layers/TopMetal2 true} -display_option {Instances/StdCells/* false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
exit
