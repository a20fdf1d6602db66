# =============================================================================
# finish.tcl: top decap, fill and final database, DEF and netlist
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 9_eco

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# -----------------------------------------------------------------------------
# Decap and fill
# -----------------------------------------------------------------------------
# Decap cells take every gap of four sites or more, and fill cells the rest.
# Both carry only the rails, so they go in after routing. Each threshold
# voltage has its own, because a gap takes the implant of its neighbours.
set decap_cells {}
set fill_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_partition_supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_region_density $report_dir/final_density.rpt

# The decap cells' first metal lies beside the pins' vias, so the router's
# rules are checked again over the whole top.
set drc_report $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {[file size $drc_report] > 0} {
  stage_failed "decap or fill cells break the routing rules, listed in $drc_report"
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
save_stage 10_finish
write_db      $final_dir/ruston_slc.odb
write_def     $final_dir/ruston_slc.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $final_dir/ruston_slc.v
