# ===========================================================================
# eco.tcl: slc_line timing repair on extracted routes
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 7_route
set ::clock_tree_built 1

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

# Input hold against sign-off's reference register
# The port budgets count from the register nearest the mean clock arrival.
# Read before extraction, they took a register 4.2 ps later than the one
# that sign-off takes on the extracted tree at the fast corner, and the
# inputs' hold read that much better than in sign-off. The constraints are
# therefore read on the extracted tree, and the inputs' minimum delays are
# moved by the fast corner's early arrival at the register chosen for both
# corners against the one nearest the fast corner's own mean.
proc fast_reference_offset {clock} {
  set sinks [dict get [::clock_arrival::sinks $clock] fast]
  set mean [::clock_arrival::mean $sinks]
  set ranked [lmap {pin time} $sinks {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set chosen [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
  set early {}
  foreach name [list $chosen $nearest] {
    with_output_to_variable arrivals {report_arrival -scene fast -digits 3 [get_pins $name]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $arrivals -> time]} {
      stage_failed "no fast arrival at the reference register $name of $clock"
    }
    dict set early $name $time
  }
  return [list $chosen $nearest [expr {[dict get $early $chosen] - [dict get $early $nearest]}]]
}

load_constraints
set_propagated_clock [all_clocks]
lassign [fast_reference_offset clk_core] chosen nearest offset
set stream [open $slack_report w]
puts $stream [format "input hold reference %s, fast corner's own %s, %+.1f ps" $chosen $nearest $offset]
close $stream
if {$offset > 0} {
  set_input_delay -min [expr {-$offset}] {*}[at_mean_arrival clk_core] \
    [get_ports {rst_n tone_valid tone_data* dec_ready rpt_ready acc_valid acc_write acc_space* acc_index* acc_wdata* acc_wstrb* scan_in* scan_en}]
}
report_slack $slack_report a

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
