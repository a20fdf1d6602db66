# =============================================================================
# route.tcl: top global and detailed routing on M2 to M7
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Overflow stops the stage, so that detailed routing starts only on a clean
# global route.
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt

# The port budgets count from the register nearest the mean clock arrival,
# which the tree's wires move, so the constraints are read again on the
# global routes. Read on the tree without wires, they had the repair below
# pad the eq_ inputs' hold to +31 ps or more at FF against its 12 ps.
estimate_parasitics -global_routing
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set slack_report [open $report_dir/route_global.rpt w]
foreach corner $::env(CORNERS) {
  puts $slack_report [format "global    %-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# Slew and load were repaired after placement and the tree.
global_route -start_incremental
repair_timing -setup -setup_margin 0
# Hold keeps the eco stage's 2 ps over the 10 ps margin, for flat timing.
repair_timing -hold -hold_margin 12
join_regions 25
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts $slack_report [format "repaired  %-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $slack_report
puts [exec cat $report_dir/route_global.rpt]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone, so signals stop at M7.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $report_dir/route_drc.rpt \
  -verbose              1

check_antennas -report_file $report_dir/route_antenna.rpt

global_connect
check_partition_supplies
check_placement -verbose
save_stage 8_route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# A failed extraction ends the stage on the figures of the global routes. The
# database is saved by then, and the router's report lists what is left.
if {[catch {annotate_extraction $stage_dir/8_route.spef} message]} {
  puts "Extraction failed on the routed layout: $message"
  exit
}
set summary [open $report_dir/route_summary.rpt w]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/route_hold_$corner.rpt
}
close $summary
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_dir/route_summary.rpt]
