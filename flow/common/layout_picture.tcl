# ===========================================================================
# layout_picture.tcl: picture area and spare list of a layout
# ===========================================================================

# Picture area
# The die is drawn with a margin of 5% of its shorter side, as save_image
# does by default. The area is given explicitly so that the spare cells can
# be marked on the picture at the same scale.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set margin [expr {0.05 * min([$die dx], [$die dy])}]
set area   {}
foreach {edge sign} {xMin -1 yMin -1 xMax 1 yMax 1} {
  lappend area [ord::dbu_to_microns [expr {round([$die $edge] + $sign * $margin)}]]
}
set width 1000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Supply straps cover the die, so they are hidden to leave the macros,
# partitions and cells visible.
save_image -area $area -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)

# Spare cells
if {[info exists ::env(SPARE_LIST)]} {
  set stream [open $::env(SPARE_LIST) w]
  puts $stream "area  $area"
  puts $stream "width $width"
  puts $stream "die   [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]\
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    puts $stream "spare [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  close $stream
}
