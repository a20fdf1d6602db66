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

# -----------------------------------------------------------------------------
# Clock balance on the routed tree
# -----------------------------------------------------------------------------
# The tree is built on placement estimates, which set the partitions and the
# top's registers apart by up to 10 ps once routed and extracted. Two
# corrections are made here, on the extracted clock at the slow corner.
# The cell in front of every partition pin is chosen so that the partitions'
# registers (the pins' mean late arrival and the views' mean late latency)
# meet the mean of the top's own clk_core registers. The register core's
# captures of the partitions' outputs hang on taps among the core's other
# registers, and were captured about 20 ps early, so each group of them on
# one clock net then gets BUFx2 cells in front of its loads until its mean
# late arrival lies within 6 ps of the partitions' access registers.
set block [ord::get_db_block]
set latency_file $::env(PARTITION_VIEWS)/slc_line_ss_latency.txt
if {![file isfile $latency_file]} {
  stage_failed "no register latencies of the partition in $latency_file"
}
set stream [open $latency_file]
set latencies {}
foreach line [split [read $stream] \n] {
  if {[llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
    dict set latencies [lindex $line 0] [lindex $line 3]
  }
}
close $stream
if {![dict exists $latencies registers] || ![dict exists $latencies access]} {
  stage_failed "no late latency of all registers and the access registers in $latency_file"
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set access_groups {}
foreach pin [get_fanout -from [get_pins -of_objects [get_cells -filter "ref_name == slc_line" *] -filter "direction == output"] \
               -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1 || ![string match u_reg_core.* [get_full_name $cell]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  dict set access_groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
}
if {[dict size $access_groups] == 0} {
  stage_failed "no register of the register core captures a partition output"
}

set line_pins [lmap line [partition_instances] {get_pins [$line getName]/clk_core}]
set line_buffers [get_cells clkbuf_line*]
if {[llength $line_buffers] != [llength $line_pins]} {
  stage_failed "[llength $line_buffers] clock cells in front of [llength $line_pins] partition pins"
}
set top_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name != slc_line" [all_registers -clock clk_core]] \
               -filter "is_register_clock == 1"] {
  lappend top_pins $pin
}

proc line_error {} {
  expr {[mean_late_arrival $::line_pins] + [dict get $::latencies registers] - [mean_late_arrival $::top_pins]}
}

proc use_line_cell {cell} {
  foreach buffer $::line_buffers {
    unset_dont_touch $buffer
    replace_cell $buffer $cell
    set_dont_touch $buffer
  }
}

set line_cell [get_property [lindex $line_buffers 0] ref_name]
set best_cell $line_cell
set best_error [line_error]
puts $slack_report [format "partition pins      %-20s partitions' registers %+6.1f ps from the top's" $line_cell $best_error]
foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
              BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
  use_line_cell $cell
  set error [line_error]
  if {abs($error) < abs($best_error) - 1.0} {
    set best_cell  $cell
    set best_error $error
  }
}

proc access_deficit {net} {
  set pins [lmap name [dict keys [dict get $::access_groups $net]] {get_pins $name}]
  expr {[mean_late_arrival $::line_pins] + [dict get $::latencies access] - [mean_late_arrival $pins]}
}

use_line_cell $best_cell
set access_late {}
dict for {net pins} $access_groups {
  set deficit [access_deficit $net]
  if {$deficit > 6.0} {
    lappend access_late $net
  }
  puts $slack_report [format "access captures on %-28s %3d registers, %+6.1f ps to the partitions' access registers" \
    $net [dict size $pins] $deficit]
}
use_line_cell $line_cell

set missed [expr {[llength $access_late] > 0 || $best_cell ne $line_cell}]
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
use_line_cell $best_cell
puts $slack_report [format "partition pins      %-20s partitions' registers %+6.1f ps from the top's" $best_cell [line_error]]
foreach net $access_late {
  set pins [lmap name [dict keys [dict get $access_groups $net]] {get_pins $name}]
  set group [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getGroup]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
  }
  set loads $pins
  set buffers {}
  while {[access_deficit $net] > 6.0 && [llength $buffers] < 4} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_access -net_name clknet_access]
    $group addInst [$block findInst [get_full_name $buffer]]
    set loads [get_pins [get_full_name $buffer]/A]
    lappend buffers $buffer
  }
  set_dont_touch $buffers
  puts $slack_report [format "access captures on %-28s %d cells" $net [llength $buffers]]
}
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
puts $slack_report [format "partition pins      %-20s partitions' registers %+6.1f ps from the top's, extracted" \
  [get_property [lindex $line_buffers 0] ref_name] [line_error]]
close $slack_report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_dir/eco_slack.rpt]
