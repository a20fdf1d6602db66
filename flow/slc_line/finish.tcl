# ===========================================================================
# finish.tcl: slc_line fill and final database, DEF and netlist
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 8_eco

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

report_utilization $::env(REPORTS_DIR)/finish_utilization.rpt
save_stage 9_finish
write_db      $::env(FINAL_DIR)/slc_line.odb
write_def     $::env(FINAL_DIR)/slc_line.def
write_verilog $::env(FINAL_DIR)/slc_line.v
