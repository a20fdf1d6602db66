# ===========================================================================
# eco.tcl: slc_line timing repair on extracted routes
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 7_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_slack {file mode} {
  set stream [open $file $mode]
  foreach corner $::env(CORNERS) {
    puts $stream [format "%-6s setup %8.2f ps  hold %8.2f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $stream
}

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

set slack_report $::env(REPORTS_DIR)/eco_slack.rpt
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_slack $slack_report w

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Only a miss is repaired, so a clean route is passed on unchanged. Changed
# cells are placed around the others, whose wires stay.
if {$setup_slack < 0 || $hold_slack < $::env(HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $::env(REPORTS_DIR)/eco_drc.rpt \
    -verbose              1
  extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
  report_slack $slack_report a
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The tree must meet the sign-off limit on clock slew at the slow corner,
# although sign-off judges it at the typical one.
set clock_slew_report $::env(REPORTS_DIR)/eco_clock_slew.rpt
set slow_clock_pins [report_clock_slew $clock_slew_report $::env(CLOCK_SLEW_LIMIT)]
puts [exec head -3 $clock_slew_report]
if {$slow_clock_pins > 0} {
  stage_failed "$slow_clock_pins clock pins over $::env(CLOCK_SLEW_LIMIT) ps, listed in $clock_slew_report"
}

global_connect
check_supplies
check_placement -verbose
save_stage 8_eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_limits.rpt
puts [exec cat $slack_report]
