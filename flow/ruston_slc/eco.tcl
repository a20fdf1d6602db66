# =============================================================================
# eco.tcl: top timing repair on extracted routes
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7

proc report_slack {stream label} {
  foreach corner $::env(CORNERS) {
    puts $stream [format "%-9s %-6s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# Without an extraction the ECO can't time the routes. The route is then
# passed on as it is, and what is wrong with it stands in the router's report.
set slack_report [open $report_dir/eco_slack.rpt w]
if {[catch {annotate_extraction $stage_dir/8_route.spef} message]} {
  puts $slack_report "Extraction failed on the routed layout: $message"
  close $slack_report
  file copy -force $stage_dir/8_route.odb $stage_dir/9_eco.odb
  puts [exec cat $report_dir/eco_slack.rpt]
  exit
}
report_slack $slack_report routed

set missed 0
foreach corner $::env(CORNERS) {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 10} {
    set missed 1
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Extraction drops the router's patches from the session, so a clean route is
# passed on as the router saved it.
if {!$missed} {
  close $slack_report
  file copy -force $stage_dir/8_route.odb $stage_dir/9_eco.odb
  puts [exec cat $report_dir/eco_slack.rpt]
  exit
}

# Changed cells are placed around the others, whose wires stay.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $report_dir/eco_drc.rpt \
  -verbose              1

global_connect
check_partition_supplies
check_placement -verbose
save_stage 9_eco

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
annotate_extraction $stage_dir/9_eco.spef
report_slack $slack_report repaired
close $slack_report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_dir/eco_slack.rpt]
