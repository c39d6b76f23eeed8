# Layout picture

# read the technology, the cells, the macros and the design
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw it
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
