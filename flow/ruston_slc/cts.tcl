# =============================================================================
# cts.tcl: top clock trees, port budgets and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place
load_constraints

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, well above the M5 that the
# trunks are routed on, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Each partition's clk_core pin is a sink with the insertion delay of its
# routed timing model, so the top's registers are balanced to the partitions'
# own registers and not to their pins. The clk_cfg tree is balanced to
# clk_core at the register crossing, which is timed as synchronous paths.
# Clusters are capped at 12 sinks within 25 um, because the builder otherwise
# hung the 123 clk_cfg registers on six buffers, which reached 69 ps of slew
# at the typical corner against the 60 ps limit.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf                     BUFx16f_ASAP7_75t_L \
  -buf_list                     $clock_buffers \
  -max_slew                     60 \
  -max_skew                     30 \
  -sink_clustering_size         12 \
  -sink_clustering_max_diameter 25

# The tree builder legalizes its buffers outside the regions, which put the
# north strip's leaf buffers 60 um away in the channel below the top row, so
# every clock buffer whose loads all lie in one region joins it, however far.
join_clock_regions clkbuf*
detailed_placement

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt

# -----------------------------------------------------------------------------
# clk_cfg against clk_core
# -----------------------------------------------------------------------------
# The tree builder balances no clock against another, and the clk_core
# registers end about 400 ps after the 70 ps of the clk_cfg tree, because they
# wait for the partitions' own trees. Buffers go in one at a time between the
# clk_cfg pin and its tree until the two mean arrivals at the slow corner lie
# within half a buffer's delay, so that the crossing needs no hold padding.
set ::clock_tree_built 1
set cfg_port [[[ord::get_db_block] findBTerm clk_cfg] getBBox]
set cfg_x [ord::dbu_to_microns [expr {([$cfg_port xMin] + [$cfg_port xMax]) / 2}]]
set cfg_y [ord::dbu_to_microns [expr {[$cfg_port yMin] - 2000}]]
set core_mean [mean_clock_arrival clk_core slow]
set cfg_mean  [mean_clock_arrival clk_cfg slow]
set delay_buffers 0
set step 0.0
while {$core_mean - $cfg_mean > $step / 2 && $delay_buffers < 60} {
  insert_buffer -net clk_cfg -buffer_cell BUFx4_ASAP7_75t_L -location [list $cfg_x $cfg_y] \
    -buffer_name cfg_delay -net_name cfg_delay
  incr delay_buffers
  estimate_parasitics -placement
  set next_mean [mean_clock_arrival clk_cfg slow]
  set step [expr {$next_mean - $cfg_mean}]
  set cfg_mean $next_mean
}
puts [format "clk_cfg delayed by %d buffers: mean arrival %.1f ps against %.1f ps on clk_core" \
  $delay_buffers $cfg_mean $core_mean]

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
# The port delays count from the mean register arrival, which exists only now,
# so the constraints are read again.
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The hold margin covers the step from the partitions' views to flat timing.
# Routing adds load that placement estimates miss, so limits keep 10% in hand.
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

join_regions 25
detailed_placement
check_placement -verbose
check_scan_chains
check_cfg_registers
save_stage 7_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew >> $report_dir/cts_skew.rpt
set summary [open $report_dir/cts_summary.rpt w]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/cts_hold_$corner.rpt
}
close $summary
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_dir/cts_summary.rpt]
