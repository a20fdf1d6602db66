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

# Supply straps cover the whole die on M8 and M9, so they are hidden to leave
# the partitions and the top's cells visible.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
