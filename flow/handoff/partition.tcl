# =============================================================================
# partition.tcl: slc_line netlists and parasitics as routed
# =============================================================================

set_thread_count $::env(THREADS)

set kit_dir  $::env(KIT_DIR)
set out_dir  $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

read_db $::env(PARTITION_DB)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Fill cells carry only the rails and are left out, as at the top.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
write_verilog -remove_cells $fill_cells $out_dir/slc_line.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/slc_line.pg.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {![file isfile $::env(PARTITION_SIGNOFF_SPEF)]} {
  puts "HANDOFF FAIL no sign-off extraction $::env(PARTITION_SIGNOFF_SPEF); run the partition's sign-off first"
  exit 1
}
file copy -force $::env(PARTITION_SIGNOFF_SPEF) $out_dir/slc_line.spef
