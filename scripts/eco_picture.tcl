# Layout picture of a level's cells without its wires, over exactly its die area, for the ECO's marks

# read the technology, the cells, the macros and the design
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw the die at PICTURE_WIDTH pixels, with no nets, so that the marks of eco_picture.py land on their cells
set die [[ord::get_db_block] getDieArea]
set area {}
foreach edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $edge]
}
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
exit
