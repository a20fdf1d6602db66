# =============================================================================
# picture.tcl: image of the top from its DEF
# =============================================================================

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(IMAGE_DEF)

source [file join [file dirname [info script]] .. common layout_picture.tcl]
