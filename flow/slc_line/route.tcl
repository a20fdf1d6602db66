# ===========================================================================
# route.tcl: slc_line global and detailed routing
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 6_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS_DIR)/route_global.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/route_global.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $::env(REPORTS_DIR)/route_global.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/route_global.rpt
puts [exec cat $::env(REPORTS_DIR)/route_global.rpt]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose              1

check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt

global_connect
check_supplies
save_stage 7_route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/route_hold_$corner.rpt
}
report_tns > $::env(REPORTS_DIR)/route_summary.rpt
report_wns >> $::env(REPORTS_DIR)/route_summary.rpt
report_worst_slack -max >> $::env(REPORTS_DIR)/route_summary.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/route_summary.rpt
report_design_area >> $::env(REPORTS_DIR)/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/route_summary.rpt
puts [exec cat $::env(REPORTS_DIR)/route_summary.rpt]
