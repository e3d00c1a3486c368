# PLACED LAYOUT PICTURE
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The long side of the die gets the given number of pixels. Supply stripes and taps are hidden,
# since they would cover the cells.
set die [[ord::get_db_block] getDieArea]
set long_side [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$long_side / double($::env(PIXELS))}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
