# ===========================================================================
# views.tcl: slc_line abstract and timing model of one corner
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 9_finish

set corner    $::env(CORNERS)
set view_name slc_line_$::env(VIEW_CORNER)
set view_dir  $::env(VIEWS_DIR)
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The model is written from the functional constraints without the port
# driving cell, which it would otherwise count into every arc. The session
# holds this one corner alone, since a second one loaded gives every view
# the slow clock-to-output.
set source [open $::env(SDC_FILE)]
set sdc_text [read $source]
close $source
set model_sdc_file $view_dir/${view_name}.sdc
set model_sdc [open $model_sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc

set ::clock_tree_built 1
checked_read_sdc $model_sdc_file
set_propagated_clock [all_clocks]

# The arcs take the sign-off extraction of the routed partition, so that the
# top's run and flat timing read the same partition wires.
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

write_timing_model -corner $corner -library_name $view_name $view_dir/${view_name}.lib
report_worst_slack -max > $::env(REPORTS_DIR)/views_$::env(VIEW_CORNER).rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/views_$::env(VIEW_CORNER).rpt
report_clock_skew >> $::env(REPORTS_DIR)/views_$::env(VIEW_CORNER).rpt

# Clock slew at this corner alone, against the sign-off limit
set clock_slew_report $::env(REPORTS_DIR)/views_$::env(VIEW_CORNER)_clock_slew.rpt
if {[report_clock_slew $clock_slew_report $::env(CLOCK_SLEW_LIMIT)] > 0} {
  puts "FLOW-NOTE clock pins over $::env(CLOCK_SLEW_LIMIT) ps at $corner, listed in $clock_slew_report"
}

# ---------------------------------------------------------------------------
# Register latencies
# ---------------------------------------------------------------------------

# The timing model gives only the latest register, so the mean clock latency
# of all registers and of those that launch the access outputs are written
# beside it, late and midway between early and late, for the top's clock
# balance.
proc mean_latency {clock_pins} {
  set middle 0.0
  set late 0.0
  foreach pin $clock_pins {
    set middle [expr {$middle + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set late   [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  return [format "%.2f %.2f" [expr {$middle / [llength $clock_pins]}] [expr {$late / [llength $clock_pins]}]]
}

set all_clock_pins [get_pins -of_objects [all_registers -clock clk_core] -filter "is_register_clock == 1"]
set access_clock_pins {}
foreach pin [get_fanin -to [get_ports {acc_done acc_rdata* held_update busy}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  if {[get_property $pin is_register_clock]} {
    lappend access_clock_pins $pin
  }
}
if {[llength $all_clock_pins] == 0 || [llength $access_clock_pins] == 0} {
  stage_failed "no register clock pins for the latency file"
}
set stream [open $view_dir/${view_name}_latency.txt w]
puts $stream "group     registers middle_ps late_ps"
puts $stream [format "registers %9d %s" [llength $all_clock_pins] [mean_latency $all_clock_pins]]
puts $stream [format "access    %9d %s" [llength $access_clock_pins] [mean_latency $access_clock_pins]]
close $stream
puts [exec cat $view_dir/${view_name}_latency.txt]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# M1 to M6 are blocked over the whole outline, so that the top crosses the
# partition on M7 alone. The abstract is written once, with the slow model.
if {$::env(VIEW_CORNER) eq "ss"} {
  set die [[block] getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/slc_line.lef

  set stream [open $view_dir/slc_line.lef]
  set lef_text [read $stream]
  close $stream
  foreach pin {VDD VSS clk_core tone_valid dec_valid acc_valid scan_in\\[0\\]} {
    if {![regexp "PIN $pin\\s" $lef_text]} {
      stage_failed "the abstract has no pin $pin"
    }
  }
}
