# =============================================================================
# cts.tcl: top clock trees, port budgets and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
load_stage 6_place
load_constraints
release_spare_flops

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, well above the M5 that the
# trunks are routed on, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Margin taps
# -----------------------------------------------------------------------------
# The tree builder legalizes its buffers outside the regions, and beside the
# west and east margins the only free rows are the row channels and the south
# strip. Left to it, every clock buffer of a margin stood at one of four
# heights, and leaves 20 to 50 um from their registers set the top's skew and
# clock slew. Each margin's registers are therefore hung in runs of 24 along
# the margin on a tap placed among them, and the builder drives the taps.
# The north strip's registers are hung the same way along its length.
set block [ord::get_db_block]
foreach {region axis} {west_margin 1 east_margin 1 north_strip 0} {
  set group [$block findGroup $region]
  set sinks {}
  foreach inst [$group getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] eq "clk_core"} {
      lassign [centre $inst] x y
      lappend sinks [list $x $y [$inst getName]]
    }
  }
  set sinks [lsort -integer -index $axis $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 24} {
    set run [lrange $sinks $first [expr {$first + 23}]]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 0}]] / [llength $run]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / [llength $run]}]]
    set tap [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
      -load_pins [lmap sink $run {get_pins [lindex $sink 2]/CLK}] -buffer_name clkbuf_tap -net_name clknet_tap]
    $group addInst [$block findInst [get_full_name $tap]]
  }
}
detailed_placement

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

# The builder balances a partition pin with the late insertion delay of its
# view, 194 ps at the slow corner, while the partition's registers stand at
# 179 ps on average, so the top's own registers came out about 20 ps after
# the partitions' registers. One buffer in front of each partition's pin
# makes up the difference.
foreach line [partition_instances] {
  set pin [get_pins [$line getName]/clk_core]
  lassign [centre [$line findITerm clk_core]] x y
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_line -net_name clknet_line]
  set_dont_touch $buffer
}

# The builder sizes the taps by load and takes SLVT cells for them, which the
# clock tree does not use, so each goes back to the LVT cell of its size and
# is kept from repair.
foreach tap [get_cells clkbuf_tap*] {
  replace_cell $tap [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $tap ref_name]]
}
set_dont_touch [get_cells clkbuf_tap*]

# The tree builder places the root buffer at the middle of its first branches,
# 67 um south of the clk_core pin, where the port's driver reached it at 64 ps
# of slew once routed, over the 60 ps limit. The root is moved into the north
# strip under the pin.
set core_port [[$block findBTerm clk_core] getBBox]
set root [[lindex [[$block findNet clk_core] getITerms] 0] getInst]
set root_box [$root getBBox]
$root setLocation [expr {([$core_port xMin] + [$core_port xMax] - [$root_box dx]) / 2}] \
  [expr {[$core_port yMin] - [ord::microns_to_dbu 2.0] - [$root_box dy]}]
[$block findGroup north_strip] addInst $root

# The builder legalizes its buffers outside the regions, which put the north
# strip's leaf buffers 60 um away in the channel below the top row. A clock
# buffer whose loads are registers and taps of one region therefore joins it
# and is placed at the centre of its loads. Only its loads count: counted by
# its nets, a leaf of two reset-pipeline registers in a row channel followed
# its siblings into the west margin, 100 um from its registers. A buffer that
# drives the tree's own buffers joins only where that move adds at most 10 um
# to the wire from its driver. Buffers that drive a chain towards a margin,
# pulled one after the other to their loads, had left the chain's driver
# with 150 to 330 um of wire and 166 ps of slew.
set reach [ord::microns_to_dbu 10.0]
set drivers {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set region ""
    set leaf 1
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set group [[$load getInst] getGroup]
      if {$group eq "NULL" || ($region ne "" && [$group getName] ne [$region getName])} {
        set region ""
        break
      }
      set region $group
      if {[string match clkbuf* [[$load getInst] getName]] && ![string match clkbuf_tap* [[$load getInst] getName]]} {
        set leaf 0
      }
      lappend loads [centre [$load getInst]]
    }
    if {$region eq ""} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set input [[$inst findITerm A] getNet]
    if {[$input getFirstOutput] ne "NULL"} {
      set start [centre [[$input getFirstOutput] getInst]]
    } else {
      set start [centre [lindex [$input getBTerms] 0]]
    }
    if {!$leaf && [distance $start [list $x $y]] - [distance $start [centre $inst]] > $reach} {
      continue
    }
    $region addInst $inst
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    if {[$input getFirstOutput] ne "NULL"} {
      dict set drivers [[$input getFirstOutput] getInst] 1
    }
    set changed 1
  }
}
detailed_placement

# A leaf that joined the north strip left its driver in the channel 60 um
# below, with a net that the builder had sized for a few microns. Each
# driver of a moved buffer therefore takes the smallest tree cell that holds
# its loads' slew within 50 ps on placement estimates.
estimate_parasitics -placement
dict for {driver unused} $drivers {
  set cell [get_cells [$driver getName]]
  set size [lsearch $clock_buffers [get_property $cell ref_name]]
  if {$size < 0} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
               -filter "direction == input"]
  foreach type [lrange $clock_buffers $size end] {
    replace_cell $cell $type
    if {[tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]] <= 50} {
      break
    }
  }
  puts "Clock buffer [$driver getName] sized to [get_property $cell ref_name]"
}

report_clock_skew > $report_dir/cts_skew.rpt

# -----------------------------------------------------------------------------
# clk_cfg against clk_core
# -----------------------------------------------------------------------------
# The tree builder balances no clock against another, and the clk_core
# registers end about 400 ps after the 70 ps of the clk_cfg tree, because they
# wait for the partitions' own trees. Buffers go in one at a time between the
# clk_cfg pin and its tree until the two mean arrivals at the slow corner lie
# within half a buffer's delay, so that the crossing needs no hold padding.
# Each buffer joins the north strip and is legalized before the arrival is
# read again. Left outside the region, the buffers were legalized in the row
# channel 67 um below the pin, and the chain came out about 50 ps slower
# after routing than the estimate that sized it.
set ::clock_tree_built 1
set cfg_port [[[ord::get_db_block] findBTerm clk_cfg] getBBox]
set cfg_x [ord::dbu_to_microns [expr {([$cfg_port xMin] + [$cfg_port xMax]) / 2}]]
set cfg_y [ord::dbu_to_microns [expr {[$cfg_port yMin] - 2000}]]
set core_mean [mean_clock_arrival clk_core slow]
set cfg_mean  [mean_clock_arrival clk_cfg slow]
set delay_buffers 0
set step 0.0
while {$core_mean - $cfg_mean > $step / 2 && $delay_buffers < 60} {
  set buffer [insert_buffer -net clk_cfg -buffer_cell BUFx4_ASAP7_75t_L -location [list $cfg_x $cfg_y] \
    -buffer_name cfg_delay -net_name cfg_delay]
  [$block findGroup north_strip] addInst [$block findInst [get_full_name $buffer]]
  detailed_placement
  incr delay_buffers
  estimate_parasitics -placement
  set next_mean [mean_clock_arrival clk_cfg slow]
  set step [expr {$next_mean - $cfg_mean}]
  set cfg_mean $next_mean
}
puts [format "clk_cfg delayed by %d buffers: mean arrival %.1f ps against %.1f ps on clk_core" \
  $delay_buffers $cfg_mean $core_mean]
protect_spare_flops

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
