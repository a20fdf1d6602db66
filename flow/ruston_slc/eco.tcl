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
# Without an extraction the ECO can't time the routes, and a route passed on
# untimed would reach sign-off with its clocks unbalanced, so the stage stops.
proc extract_or_fail {spef layout} {
  if {![catch {annotate_extraction $spef} message]} {
    return
  }
  set log [file rootname $spef]_extract.log
  if {[file isfile $log]} {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\[?ERROR} $line]} {
        append message " ($line)"
        break
      }
    }
    close $stream
  }
  stage_failed "extraction of the $layout layout failed: $message"
}

extract_or_fail $stage_dir/8_route.spef routed
set slack_report [open $report_dir/eco_slack.rpt w]
report_slack $slack_report routed

# -----------------------------------------------------------------------------
# Clock balance on the routed tree
# -----------------------------------------------------------------------------
# The tree is built on placement estimates, which set the partitions and the
# top's registers apart by up to 10 ps once routed and extracted. Two
# corrections are made here, on the extracted clock at both corners, each by
# the larger of its two errors. Flat timing at FF counts the input ports'
# budgets from a partition register, and a balance struck at SS alone cost
# the top's inputs 8 ps of hold there.
# The cell in front of every partition pin is chosen so that the partitions'
# registers (the pins' mean late arrival and the views' mean late latency at
# the pins' slew) meet the mean of the top's own clk_core registers. The register core's
# captures of the partitions' outputs hang on taps among the core's other
# registers, and each group of them on one clock net is brought within 6 ps
# of the partitions' access registers.
set block [ord::get_db_block]
set latency_table {}
foreach corner $::env(CORNERS) {
  set latency_file $::env(PARTITION_VIEWS)/slc_line_[string tolower [dict get $corner_suffix $corner]]_latency.txt
  if {![file isfile $latency_file]} {
    stage_failed "no register latencies of the partition in $latency_file"
  }
  set stream [open $latency_file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 4]]} {
      set rows {}
      if {[dict exists $latency_table $corner [lindex $line 0]]} {
        set rows [dict get $latency_table $corner [lindex $line 0]]
      }
      dict set latency_table $corner [lindex $line 0] [linsert $rows end [lrange $line 2 4]]
    } elseif {[string trim $line] ne "" && ![string match group* $line]} {
      stage_failed "unread line in $latency_file: $line"
    }
  }
  close $stream
  foreach group {registers access credits merges ingress ready reset} {
    if {![dict exists $latency_table $corner $group] || [llength [dict get $latency_table $corner $group]] < 2} {
      stage_failed "no latencies of the partition's $group registers at two pin slews in $latency_file"
    }
  }
}

# Mean rising slew at the partitions' clk_core pins at one corner, midway
# between early and late
proc line_slew {corner} {
  set total 0.0
  foreach pin $::line_pins {
    with_output_to_variable slews {report_slews -corner $corner $pin}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $slews -> early late]} {
      stage_failed "no slew at [get_full_name $pin] at the $corner corner"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $::line_pins]}]
}

# The partition's mean latency of a register group, late or midway, at the
# slew that the top drives into the partitions' pins, interpolated in the
# views' table (and carried on its last step beyond it)
proc partition_latency {corner group column} {
  set slew [line_slew $corner]
  set rows [lsort -real -index 0 [dict get $::latency_table $corner $group]]
  set index [expr {$column eq "late" ? 2 : 1}]
  set segment [lrange $rows end-1 end]
  for {set i 1} {$i < [llength $rows]} {incr i} {
    if {$slew <= [lindex $rows $i 0]} {
      set segment [lrange $rows [expr {$i - 1}] $i]
      break
    }
  }
  lassign $segment low high
  set fraction [expr {($slew - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
  return [expr {[lindex $low $index] + $fraction * ([lindex $high $index] - [lindex $low $index])}]
}

# Mean clk_core arrival of the pins at one corner, late or midway between
# early and late
proc mean_arrival {pins corner column} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable arrivals {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
      stage_failed "no clk_core arrival at [get_full_name $pin] at the $corner corner"
    }
    set total [expr {$total + ($column eq "late" ? $late : ($early + $late) / 2.0)}]
  }
  return [expr {$total / [llength $pins]}]
}

proc mean_late_arrival {pins corner} {
  mean_arrival $pins $corner late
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
set top_means {}
foreach corner $::env(CORNERS) {
  dict set top_means $corner [mean_late_arrival $top_pins $corner]
}

# Partitions' registers after the top's at each corner, and the larger
proc line_errors {} {
  set errors {}
  foreach corner $::env(CORNERS) {
    dict set errors $corner [expr {[mean_late_arrival $::line_pins $corner] + [partition_latency $corner registers late]
                                   - [dict get $::top_means $corner]}]
  }
  return $errors
}

proc larger_error {errors} {
  tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]
}

proc format_errors {errors} {
  join [lmap {corner error} $errors {format "%+6.1f ps %s" $error [dict get $::corner_suffix $corner]}] ", "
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
set best_error [larger_error [line_errors]]
puts $slack_report [format "partition pins      %-20s partitions' registers from the top's %s" $line_cell [format_errors [line_errors]]]
set clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                 BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach cell $clock_cells {
  use_line_cell $cell
  set error [larger_error [line_errors]]
  if {$error < $best_error - 1.0} {
    set best_cell  $cell
    set best_error $error
  }
}

# Access captures after the partitions' access registers at each corner
proc access_errors {net} {
  set pins [lmap name [dict keys [dict get $::access_groups $net]] {get_pins $name}]
  set errors {}
  foreach corner $::env(CORNERS) {
    dict set errors $corner [expr {[mean_late_arrival $pins $corner]
                                   - [mean_late_arrival $::line_pins $corner] - [partition_latency $corner access late]}]
  }
  return $errors
}

use_line_cell $best_cell
set access_off {}
dict for {net pins} $access_groups {
  set errors [access_errors $net]
  if {[larger_error $errors] > 6.0} {
    lappend access_off $net
  }
  puts $slack_report [format "access captures on %-28s %3d registers, after the partitions' access registers %s" \
    $net [dict size $pins] [format_errors $errors]]
}
use_line_cell $line_cell

# -----------------------------------------------------------------------------
# clk_cfg against clk_core
# -----------------------------------------------------------------------------
# The clock tree stage sizes the clk_cfg delay chain on placement estimates,
# which left the clk_cfg registers 32 ps after the top's clk_core registers
# at SS and 6 ps after them at FF once routed and extracted. The chain is
# all cells and loses more of its delay from SS to FF than the clk_core tree,
# which is largely wire, so a chain that meets clk_core at SS comes out about
# 12 ps early at FF. The chain is sized in the repair below, after every
# change to the clk_core tree, since the margins' balance moves clk_core's
# mean: sized before it, a chain that stood at -9.1 ps at FF ended at
# -12.4 ps once the west margin's delay buffers were in.
proc report_cfg_balance {stream label} {
  foreach corner $::env(CORNERS) {
    set core [mean_clock_arrival clk_core $corner]
    set cfg  [mean_clock_arrival clk_cfg $corner]
    puts $stream [format "CLKCFG %s mean clk_core %.1f ps clk_cfg %.1f ps difference %+.1f ps, %s" \
      [dict get $::corner_suffix $corner] $core $cfg [expr {$cfg - $core}] $label]
  }
}

proc cfg_error {} {
  set error 0.0
  foreach corner $::env(CORNERS) {
    set difference [expr {[mean_clock_arrival clk_cfg $corner] - [dict get $::core_means $corner]}]
    set error [expr {max($error, abs($difference))}]
  }
  return $error
}

set cfg_chain {}
set net [$block findNet clk_cfg]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match cfg_delay* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend cfg_chain [get_cells [$next getName]]
  set net [[$next findITerm Y] getNet]
}
if {[llength $cfg_chain] == 0} {
  stage_failed "no clk_cfg delay cell behind the clk_cfg pin"
}

report_cfg_balance $slack_report routed
set core_means {}
foreach corner $::env(CORNERS) {
  dict set core_means $corner [mean_clock_arrival clk_core $corner]
}
set cfg_routed_error [cfg_error]

# -----------------------------------------------------------------------------
# Margins against the partitions' interface registers
# -----------------------------------------------------------------------------
# The boundary clocks are judged by class, each class on the registers at
# the two ends of its paths, midway between early and late. The partitions'
# interface registers stand 5 to 8 ps before the mean of all their
# registers, so a margin balanced to that mean came out 5 to 6 ps late
# against them: an east margin read +7.0 ps here and +12.3 ps (merges) and
# -13.0 ps (ready) in the boundary check at SS.
# Each margin is therefore measured on its own interface registers against
# the partitions' registers of the same interfaces (the views' interface
# latencies): the west margin on the ingress registers that launch into the
# partitions and the credit registers that capture from them, the east
# margin on the merge registers that capture and the ready registers that
# launch. A margin's error is the mean of its two classes' errors, a
# positive one being a late margin, and tells in which direction it moves;
# its balance is judged on the worse of the two classes (below).
set partition_inputs  {ingress {tone_valid tone_data*} ready {dec_ready rpt_ready} reset rst_n}
set partition_outputs {credits tone_credit merges {dec_valid dec_word* rpt_valid rpt_sample*}}
set line_cells [get_cells -filter "ref_name == slc_line" *]
set interface_pins {}
dict for {group ports} $partition_inputs {
  set pins {}
  foreach port $ports {
    foreach pin [get_fanin -to [lmap cell $line_cells {get_pins [get_full_name $cell]/$port}] -startpoints_only -flat] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  dict set interface_pins $group $pins
}
dict for {group ports} $partition_outputs {
  set names {}
  foreach port $ports {
    foreach pin [get_fanout -from [lmap cell $line_cells {get_pins [get_full_name $cell]/$port}] -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1 || [get_property $cell ref_name] eq "slc_line"} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} {
        dict set names [get_full_name $clock_pin] 1
      }
    }
  }
  dict set interface_pins $group [lmap name [dict keys $names] {get_pins $name}]
}
dict for {group pins} $interface_pins {
  if {[llength $pins] == 0} {
    stage_failed "no top register on the partitions' $group interface"
  }
}
set margin_classes {west_margin {ingress credits} east_margin {merges ready}}

# The top's interface registers after the partitions' at each corner
proc class_errors {class} {
  set errors {}
  foreach corner $::env(CORNERS) {
    dict set errors $corner [expr {[mean_arrival [dict get $::interface_pins $class] $corner middle]
                                   - [mean_arrival $::line_pins $corner middle]
                                   - [partition_latency $corner $class middle]}]
  }
  return $errors
}

proc margin_errors {margin} {
  set errors {}
  foreach corner $::env(CORNERS) {
    dict set errors $corner 0.0
  }
  set classes [dict get $::margin_classes $margin]
  foreach class $classes {
    dict for {corner error} [class_errors $class] {
      dict set errors $corner [expr {[dict get $errors $corner] + $error / [llength $classes]}]
    }
  }
  return $errors
}

# The larger class error of a margin over both corners: what its balance
# must bring down. A margin's own registers need not move together: its
# credit registers hang on taps of their own, and a balance of the mean of
# the two classes left the ingress and the credits each 8 ps off at SS,
# in opposite directions.
proc margin_measure {margin} {
  set worst 0.0
  foreach class [dict get $::margin_classes $margin] {
    set worst [expr {max($worst, [larger_error [class_errors $class]])}]
  }
  return $worst
}

# The boundary check's class means, estimated: inputs of the partitions are
# read from the top's launch to the partitions' capture, outputs the other
# way round.
proc report_classes {stream label} {
  foreach class {ingress credits merges ready reset} {
    set errors [class_errors $class]
    if {$class in {ingress ready reset}} {
      set errors [dict map {corner error} $errors {expr {-$error}}]
    }
    puts $stream [format "boundary class      %-8s capture after launch %s, %s" $class [format_errors $errors] $label]
  }
}

set margin_taps {}
foreach margin {west_margin east_margin} {
  set taps {}
  foreach inst [[$block findGroup $margin] getInsts] {
    if {[string match clkbuf_tap* [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  if {[llength $taps] == 0} {
    stage_failed "no clock taps in $margin"
  }
  dict set margin_taps $margin $taps
}

# An empty type puts back each tap's own cell.
proc use_margin_cell {margin type} {
  foreach name [dict get $::margin_taps $margin] {
    set cell [get_cells $name]
    unset_dont_touch $cell
    replace_cell $cell [expr {$type eq "" ? [dict get $::tap_cells $name] : $type}]
    set_dont_touch $cell
  }
}

proc margin_slew {margin} {
  set worst 0.0
  foreach name [dict get $::margin_taps $margin] {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

set tap_cells {}
dict for {margin taps} $margin_taps {
  foreach name $taps {
    dict set tap_cells $name [get_property [get_cells $name] ref_name]
  }
}
report_classes $slack_report routed
use_line_cell $best_cell
set margin_cells {}
foreach margin {west_margin east_margin} {
  set best_margin_cell  ""
  set best_margin_error [margin_measure $margin]
  puts $slack_report [format "margin taps         %-20s %s interface registers from the partitions' %s" as_built $margin \
    [format_errors [margin_errors $margin]]]
  if {$best_margin_error > 6.0} {
    foreach type $clock_cells {
      use_margin_cell $margin $type
      set error [margin_measure $margin]
      if {$error < $best_margin_error - 1.0 && [margin_slew $margin] <= 50} {
        set best_margin_cell  $type
        set best_margin_error $error
      }
    }
  }
  use_margin_cell $margin ""
  dict set margin_cells $margin $best_margin_cell
}
use_line_cell $line_cell

set missed [expr {[llength $access_off] > 0 || $best_cell ne $line_cell || $cfg_routed_error > 6.0
                 || [join [dict values $margin_cells] ""] ne ""
                 || [tcl::mathfunc::max {*}[lmap margin {west_margin east_margin} {margin_measure $margin}]] > 6.0
                 || [larger_error [class_errors reset]] > 4.0
                 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
# Hold is repaired 2 ps over the 10 ps margin, because flat timing counts
# the input ports' budgets from a partition register and reads their hold
# up to a few picoseconds under the top's own run.
set hold_margin 12
foreach corner $::env(CORNERS) {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $hold_margin} {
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
puts $slack_report [format "partition pins      %-20s partitions' registers from the top's %s" $best_cell [format_errors [line_errors]]]
dict for {margin type} $margin_cells {
  use_margin_cell $margin $type
  puts $slack_report [format "margin taps         %-20s %s interface registers from the partitions' %s" \
    [expr {$type eq "" ? "as_built" : $type}] $margin [format_errors [margin_errors $margin]]]
}

# A margin still early by over 6 ps at both corners gets a buffer in front
# of each of its taps, placed at the tap and joined to the margin, of the
# LVT cell that brings its larger error down most.
foreach margin {west_margin east_margin} {
  set errors [margin_errors $margin]
  if {[larger_error $errors] <= 6.0 || [tcl::mathfunc::max {*}[dict values $errors]] >= 0} {
    continue
  }
  set delays {}
  foreach name [dict get $margin_taps $margin] {
    set inst [$block findInst $name]
    lassign [centre $inst] tap_x tap_y
    unset_dont_touch [get_cells $name]
    set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/A] \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
      -buffer_name clkbuf_margin -net_name clknet_margin]
    set_dont_touch [get_cells $name]
    [$block findGroup $margin] addInst [$block findInst [get_full_name $delay]]
    lappend delays [get_full_name $delay]
  }
  set best_type  BUFx2_ASAP7_75t_L
  set best_error [margin_measure $margin]
  foreach type $clock_cells {
    foreach name $delays {
      replace_cell [get_cells $name] $type
    }
    set error [margin_measure $margin]
    if {$error < $best_error - 0.5} {
      set best_type  $type
      set best_error $error
    }
  }
  foreach name $delays {
    replace_cell [get_cells $name] $best_type
    set_dont_touch [get_cells $name]
  }
  puts $slack_report [format "margin delays       %-20s %s, %d cells, interface registers from the partitions' %s" \
    $best_type $margin [llength $delays] [format_errors [margin_errors $margin]]]
}

# The captures' taps and the leaf buffers above them, from the leaves down,
# take the LVT cell that brings the sum of the groups' larger errors down
# most. A leaf moves every tap below it, by up to 10 ps between sizes, so a
# late group can be brought forward. A group that is still early gets
# buffers in front of its loads until it lies within 6 ps, and each buffer
# and then the group's tap are sized for that group. No cell is taken that
# drives its loads at over 50 ps of slew, the tree stage's bound, since a
# BUFx2 leaf met the balance at SS and FF with its taps' inputs at the limit.
proc access_error {} {
  tcl::mathop::+ {*}[lmap net [dict keys $::access_groups] {larger_error [access_errors $net]}]
}

proc choose_cell {cell measure} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
               -filter "direction == input"]
  unset_dont_touch $cell
  set best_type  [get_property $cell ref_name]
  set best_error [{*}$measure]
  foreach type $::clock_cells {
    replace_cell $cell $type
    set error [{*}$measure]
    if {$error < $best_error - 0.5 && [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]] <= 50} {
      set best_type  $type
      set best_error $error
    }
  }
  replace_cell $cell $best_type
  set_dont_touch $cell
  return $best_type
}

set taps {}
set leaves {}
foreach net $access_off {
  set tap [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == input"]] \
              -filter "direction == output"]]
  foreach {list cell} [list taps $tap leaves $leaf] {
    if {[llength $cell] == 1 && [string match clkbuf* [get_full_name $cell]] && [get_full_name $cell] ni [set $list]} {
      lappend $list [get_full_name $cell]
    }
  }
}
foreach name [concat $leaves $taps] {
  puts $slack_report [format "access clock cell   %-28s %s" $name [choose_cell [get_cells $name] access_error]]
}

foreach net $access_off {
  set pins [lmap name [dict keys [dict get $access_groups $net]] {get_pins $name}]
  set group [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getGroup]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $pins]}]
  }
  set tap [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set measure [list apply {{net} {larger_error [access_errors $net]}} $net]
  set loads $pins
  set buffers {}
  while {[llength $buffers] < 4} {
    set errors [access_errors $net]
    if {[larger_error $errors] <= 6.0 || [tcl::mathop::+ {*}[dict values $errors]] > 0} {
      break
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_access -net_name clknet_access]
    $group addInst [$block findInst [get_full_name $buffer]]
    choose_cell $buffer $measure
    if {[string match clkbuf_tap* [get_full_name $tap]]} {
      choose_cell $tap $measure
    }
    set loads [get_pins [get_full_name $buffer]/A]
    lappend buffers $buffer
  }
  puts $slack_report [format "access captures on %-28s %s, after the partitions' access registers %s" $net \
    [join [concat [llength $buffers] cells [lmap buffer $buffers {get_property $buffer ref_name}]]] [format_errors [access_errors $net]]]
}

# A margin with a class still over 2 ps at either corner has the clock
# buffers above its taps sized, from the highest one down, and then the
# taps of its interface registers, each to the LVT cell that brings the
# margin's worst class error down most. A buffer counts as
# the margin's when every register and tap below it is the margin's: a
# buffer above the reset pipeline's registers, which stand in no region,
# moved the reset class by 3.5 ps. Sizing the leaves alone moved the east
# margin by less than 0.5 ps, while most of its delay lies above them: a
# BUFx4 at the ninth level took 44 ps at SS for 745 of its 1,635
# registers. The 2 ps leave room for the step from these estimates to the
# boundary check, which read the classes within 1 ps of them once the
# partitions' latencies were taken at the pins' slew.
proc margin_sinks_only {inst margin} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set sink [$load getInst]
    if {[[$sink getMaster] isBlock]} {
      return 0
    }
    if {[string match clkbuf* [$sink getName]] && ![string match clkbuf_tap* [$sink getName]]} {
      if {![margin_sinks_only $sink $margin]} {
        return 0
      }
      continue
    }
    set group [$sink getGroup]
    if {$group eq "NULL" || [$group getName] ne $margin} {
      return 0
    }
  }
  return 1
}

foreach margin {west_margin east_margin} {
  if {[margin_measure $margin] <= 2.0} {
    continue
  }
  # Buffers above the taps, level by level up to the last that is the
  # margin's alone
  set levels {}
  set level [dict get $margin_taps $margin]
  while {[llength $level] > 0} {
    set above {}
    foreach name $level {
      set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[string match clkbuf* [$inst getName]] && ![string match clkbuf_tap* [$inst getName]]
          && [$inst getName] ni $above && [margin_sinks_only $inst $margin]} {
        lappend above [$inst getName]
      }
    }
    if {[llength $above] > 0} {
      set levels [linsert $levels 0 $above]
    }
    set level $above
  }
  # and last the taps of the margin's interface registers, one by one
  set interface_cells {}
  foreach class [dict get $margin_classes $margin] {
    foreach pin [dict get $interface_pins $class] {
      dict set interface_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set interface_taps {}
  foreach name [dict get $margin_taps $margin] {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      if {[dict exists $interface_cells [get_full_name [get_cells -of_objects $load]]]} {
        lappend interface_taps $name
        break
      }
    }
  }
  lappend levels $interface_taps
  set measure [list margin_measure $margin]
  set sized 0
  foreach level $levels {
    foreach name $level {
      set before [get_property [get_cells $name] ref_name]
      if {[choose_cell [get_cells $name] $measure] ne $before} {
        incr sized
      }
    }
  }
  puts $slack_report [format "margin tree         %-20s %s, %d of %d buffers in %d levels and %d taps resized, interface registers from the partitions' %s, worst class %.1f ps" \
    sized $margin $sized [llength [concat {*}$levels]] [expr {[llength $levels] - 1}] [llength $interface_taps] \
    [format_errors [margin_errors $margin]] [margin_measure $margin]]
}

# -----------------------------------------------------------------------------
# Reset pipeline against the partitions' reset registers
# -----------------------------------------------------------------------------
# The reset pipeline's last registers drive the partitions' rst_n pins but
# stand in no region, and hang on taps among the top's other registers.
# Once the partition pins' cells are chosen they launch 9 to 13 ps before
# the partitions' reset registers capture. While the class is early by over
# 4 ps at both corners, each of these registers gets a buffer in front of
# its clock pin, placed at the register, and the buffers take together the
# cell that brings the class's larger error down most. The SLVT buffers are
# offered too, since the lightest LVT buffer took the class from 12.7 ps
# early to 6.6 ps late at SS.
set reset_delays {}
set reset_errors [class_errors reset]
if {[larger_error $reset_errors] > 4.0 && [tcl::mathfunc::max {*}[dict values $reset_errors]] < 0} {
  foreach pin [dict get $interface_pins reset] {
    lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
    lappend reset_delays [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_reset -net_name clknet_reset]]
  }
  set best_type  BUFx2_ASAP7_75t_L
  set best_error [larger_error [class_errors reset]]
  foreach type [concat $clock_cells [string map {_75t_L _75t_SL} $clock_cells]] {
    foreach name $reset_delays {
      replace_cell [get_cells $name] $type
    }
    set error [larger_error [class_errors reset]]
    if {$error < $best_error - 0.5} {
      set best_type  $type
      set best_error $error
    }
  }
  foreach name $reset_delays {
    replace_cell [get_cells $name] $best_type
    set_dont_touch [get_cells $name]
  }
  puts $slack_report [format "reset delays        %-20s %d cells, reset pipeline from the partitions' reset registers %s" \
    $best_type [llength $reset_delays] [format_errors [class_errors reset]]]
}

# The clk_cfg chain, from the pin on, takes for each cell the LVT buffer
# that brings the larger of the two corners' differences from clk_core's
# mean down most, now that clk_core's tree is final.
foreach corner $::env(CORNERS) {
  dict set core_means $corner [mean_clock_arrival clk_core $corner]
}
report_cfg_balance $slack_report "clk_core tree balanced"

# The tree stage sets the chain's length on placement estimates, before the
# balance above moves clk_core's mean by about 11 ps at SS. The chain's
# delay falls more from SS to FF than clk_core's, so the best chain stands
# about as far after clk_core at SS as before it at FF. While clk_cfg is off
# by over 6 ps at either corner and early by over 4 ps on the mean of the
# two, the chain gets another buffer at the pin, in the north strip beside
# the chain's first cell.
proc cfg_differences {} {
  lmap corner $::env(CORNERS) {expr {[mean_clock_arrival clk_cfg $corner] - [dict get $::core_means $corner]}}
}
set added 0
while {[cfg_error] > 6.0 && [tcl::mathop::+ {*}[cfg_differences]] / [llength $::env(CORNERS)] < -4.0 && $added < 4} {
  lassign [centre [$block findInst [get_full_name [lindex $cfg_chain 0]]]] x y
  set buffer [insert_buffer -net clk_cfg -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name cfg_delay -net_name cfg_delay]
  [$block findGroup north_strip] addInst [$block findInst [get_full_name $buffer]]
  set_dont_touch $buffer
  set cfg_chain [linsert $cfg_chain 0 $buffer]
  incr added
}
if {$added > 0} {
  report_cfg_balance $slack_report "$added chain cells added"
}

# Two passes, since the first cells are chosen before the later ones move.
set best_error [cfg_error]
foreach pass {1 2} {
  foreach cell $cfg_chain {
    unset_dont_touch $cell
    set best [get_property $cell ref_name]
    foreach type $clock_cells {
      replace_cell $cell $type
      set error [cfg_error]
      if {$error < $best_error - 0.2} {
        set best $type
        set best_error $error
      }
    }
    replace_cell $cell $best
    set_dont_touch $cell
  }
}
set counts {}
foreach cell $cfg_chain {
  dict incr counts [lindex [split [get_property $cell ref_name] _] 0]
}
puts $slack_report [format "clk_cfg chain       %d cells: %s" [llength $cfg_chain] \
  [join [lmap {type count} $counts {string cat "$count $type"}] ", "]]
report_cfg_balance $slack_report chosen

# Slew and load are repaired on the extracted routes, with a margin for the
# wires that the ECO route changes. Placement estimates had passed nets that
# run 60 to 95 um on M3 in a margin or on M7 over a partition, and their
# routes reached 150 to 183 ps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0

# Input hold against sign-off's reference register
# Sign-off counts the port budgets from the register nearest the mean arrival
# of the final tree, and times the fast corner alone. The constraints were
# read before the balance above moved the margins' registers, and their
# reference then read the inputs' hold up to 6 ps better than sign-off. They
# are read again on the final tree, and with both corners loaded the inputs'
# minimum delays are moved by the fast arrival of the register chosen for both
# corners against the one nearest the fast corner's mean.
proc fast_reference_offset {clock} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name != slc_line" [all_registers -clock $clock]] \
                 -filter "is_register_clock == 1"] {
    with_output_to_variable arrivals {report_arrival -scene fast -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      dict set sinks [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $sinks] == 0} {
    stage_failed "no $clock register arrival at the fast corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set nearest [lindex [lsort -real -index 1 [lmap {name time} $sinks {list $name [expr {abs($time - $mean)}]}]] 0 0]
  set chosen [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
  if {![dict exists $sinks $chosen]} {
    stage_failed "reference register $chosen of $clock has no fast arrival"
  }
  return [expr {[dict get $sinks $chosen] - [dict get $sinks $nearest]}]
}

load_constraints
set_propagated_clock [all_clocks]
set input_ports [dict create \
  clk_core [get_ports {eq_valid eq_keep* eq_data* dec_ready rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  clk_cfg  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready scan_in[8]}]]
dict for {clock ports} $input_ports {
  set offset [fast_reference_offset $clock]
  puts $slack_report [format "input hold          %-8s fast reference %+.1f ps from the fast corner's own" $clock $offset]
  if {$offset > 0} {
    set_input_delay -min [expr {-$offset}] {*}[at_mean_arrival $clock] $ports
  }
}
repair_timing -hold -hold_margin $hold_margin

# Reports read the constraints as written
load_constraints
set_propagated_clock [all_clocks]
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
extract_or_fail $stage_dir/9_eco.spef repaired

# Slew and load on the final routes
# The ECO route moves cells and detours nets in the crowded margins, and
# six pins on two eq_ input nets ended at 167 to 194 ps against 150 ps,
# although the repair above had kept 10% in hand. Nets over a limit are
# repaired again on the extracted routes, hold is repaired again without
# sizing any cell down, and the changed nets are routed again, for up to
# two rounds. A pin still over its limit stops the stage.
set round 0
while {([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0) && $round < 2} {
  incr round
  puts $slack_report [format "final routes        round %d, %d slew and %d load violations" $round \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -skip_size_down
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
  extract_or_fail $stage_dir/9_eco.spef repaired
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  report_check_types -max_slew -max_capacitance -violators
  stage_failed "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations on the final routes"
}
report_slack $slack_report repaired
foreach corner $::env(CORNERS) {
  dict set top_means $corner [mean_late_arrival $top_pins $corner]
}
puts $slack_report [format "partition pins      %-20s partitions' registers from the top's %s, extracted" \
  [get_property [lindex $line_buffers 0] ref_name] [format_errors [line_errors]]]
dict for {net pins} $access_groups {
  puts $slack_report [format "access captures on %-28s %3d registers, after the partitions' access registers %s, extracted" \
    $net [dict size $pins] [format_errors [access_errors $net]]]
}
foreach margin {west_margin east_margin} {
  puts $slack_report [format "margin taps         %-20s %s interface registers from the partitions' %s, extracted" \
    [expr {[dict get $margin_cells $margin] eq "" ? "as_built" : [dict get $margin_cells $margin]}] $margin \
    [format_errors [margin_errors $margin]]]
}
report_classes $slack_report extracted
report_cfg_balance $slack_report extracted
close $slack_report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > $report_dir/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $report_dir/eco_slack.rpt]
