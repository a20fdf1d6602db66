# ===========================================================================
# cts.tcl: slc_line clock tree, timing and hold repair
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
load_stage 5_place
load_constraints
release_spare_flops

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is 51 ohm/um, well above the M5 that
# the trunks are routed on, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The stage and macro clock gates stay as the RTL placed them, and the tree
# is built below each of them. The slew aim sits 12 ps under the sign-off
# limit of 60 ps, because aims of 60 and 52 read up to 62 and 60.8 ps at the
# slow corner once the routes were extracted. No tree wire may run over
# 50 um, because the gate of u_update's sixth stage, whose registers reach
# from the first stripe to the column, once drove four leaves up to 75 um
# away from one buffer and read 64.9 ps once extracted.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf   BUFx16f_ASAP7_75t_L \
  -buf_list   $clock_buffers \
  -max_slew   $::env(CTS_MAX_SLEW) \
  -max_skew   $::env(CTS_MAX_SKEW) \
  -distance_between_buffers 50

protect_spare_flops
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
checked_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constrained $::env(REPORTS_DIR)/cts_unconstrained.rpt
save_stage 6_cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_utilization $::env(REPORTS_DIR)/cts_utilization.rpt
report_clock_skew >> $::env(REPORTS_DIR)/cts_skew.rpt
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/cts_hold_$corner.rpt
}
report_tns > $::env(REPORTS_DIR)/cts_summary.rpt
report_wns >> $::env(REPORTS_DIR)/cts_summary.rpt
report_worst_slack -max >> $::env(REPORTS_DIR)/cts_summary.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/cts_summary.rpt
report_design_area >> $::env(REPORTS_DIR)/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/cts_summary.rpt
puts [exec cat $::env(REPORTS_DIR)/cts_summary.rpt]
