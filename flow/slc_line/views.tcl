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
# of all registers, and of the registers on each interface that crosses to
# the top, are written beside it, late and midway between early and late,
# for the top's clock balance. The interface groups are the registers that
# launch the access, credit and merge outputs and those that capture the
# ingress, ready and reset inputs: they stand a few picoseconds from the mean of
# all registers, and the top's boundary clocks are judged on them.
# The latencies grow with the slew at the clk_core pin, by about 0.3 ps for
# each picosecond at SS, and the top drives the pin at 15 to 17 ps there, so
# they are written for pin slews of 0 to 40 ps and the top reads them at
# the slew that it drives. Read at the ideal slew alone, they put the
# partitions' interface registers 4.4 ps (SS) and 2 ps (FF) earlier than
# flat timing of the routed levels found them.
proc mean_latency {clock_pins} {
  set middle 0.0
  set late 0.0
  foreach pin $clock_pins {
    set middle [expr {$middle + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set late   [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  return [format "%.2f %.2f" [expr {$middle / [llength $clock_pins]}] [expr {$late / [llength $clock_pins]}]]
}

# Clock pins of the registers that launch the given outputs
proc launch_clock_pins {ports} {
  set found {}
  foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock pins of the registers that capture the given inputs
proc capture_clock_pins {ports} {
  set found {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock] == 1 && [get_full_name $clock] ni $found} {
      lappend found [get_full_name $clock]
    }
  }
  return [lmap name $found {get_pins $name}]
}

set groups [list \
  registers [get_pins -of_objects [all_registers -clock clk_core] -filter "is_register_clock == 1"] \
  access    [launch_clock_pins {acc_done acc_rdata* held_update busy}] \
  credits   [launch_clock_pins tone_credit] \
  merges    [launch_clock_pins {dec_valid dec_word* rpt_valid rpt_sample*}] \
  ingress   [capture_clock_pins {tone_valid tone_data*}] \
  ready     [capture_clock_pins {dec_ready rpt_ready}] \
  reset     [capture_clock_pins rst_n]]
set stream [open $view_dir/${view_name}_latency.txt w]
puts $stream "group     registers pin_slew_ps middle_ps late_ps"
foreach slew {0 10 20 30 40} {
  set_input_transition $slew [get_ports clk_core]
  foreach {group pins} $groups {
    if {[llength $pins] == 0} {
      stage_failed "no register clock pins of the group $group for the latency file"
    }
    puts $stream [format "%-9s %9d %11d %s" $group [llength $pins] $slew [mean_latency $pins]]
  }
}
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
