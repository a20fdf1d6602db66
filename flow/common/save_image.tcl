# ===========================================================================
# save_image.tcl: picture of a layout stage from its DEF
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

source [file join [file dirname [info script]] layout_picture.tcl]
