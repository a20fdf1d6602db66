# =============================================================================
# extract.tcl: OpenROAD extraction of the routed top
# =============================================================================

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_VIEWS)/slc_line.lef
read_def $::env(EXTRACT_DEF)

# Via resistance of each cut layer, in ohms
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction rules, the kit's unless a case names others
set rules $kit_dir/rcx_patterns.rules
if {[info exists ::env(EXTRACT_RULES)]} {
  set rules $::env(EXTRACT_RULES)
}
if {![file isfile $rules] || [file size $rules] == 0} {
  puts "ERROR extraction rules $rules are missing or empty"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
