# =============================================================================
# finish.tcl: top fill and final database, DEF and netlist
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 9_eco

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill cells carry only the rails, so they go in after routing. Each threshold
# voltage has its own, because a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_partition_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_region_density $report_dir/final_density.rpt

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
save_stage 10_finish
write_db      $final_dir/ruston_slc.odb
write_def     $final_dir/ruston_slc.def
write_verilog -remove_cells $fill_cells $final_dir/ruston_slc.v
