# ===========================================================================
# finish.tcl: slc_line decap, fill and final database
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 8_eco

report_utilization $::env(REPORTS_DIR)/finish_utilization.rpt

# ---------------------------------------------------------------------------
# Decap and fill
# ---------------------------------------------------------------------------

# Decap cells take every gap of four sites or more, and fill cells the rest.
# Both carry only the rails, so they go in after routing and leave the routed
# nets, and with them the partition's timing views, as they are. The placer
# gives each gap the threshold voltage of its neighbours.
set decap_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
filler_placement [concat $decap_cells $::env(FILL_CELLS)]
global_connect
check_supplies
check_placement -verbose

# The decap cells' first metal lies beside the pins' vias, so the router's
# rules are checked again over the whole partition.
set drc_report $::env(REPORTS_DIR)/finish_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {[file size $drc_report] > 0} {
  stage_failed "decap or fill cells break the routing rules, listed in $drc_report"
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

save_stage 9_finish
write_db      $::env(FINAL_DIR)/slc_line.odb
write_def     $::env(FINAL_DIR)/slc_line.def
write_verilog $::env(FINAL_DIR)/slc_line.v
