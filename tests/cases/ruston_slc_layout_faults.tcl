# =============================================================================
# ruston_slc_layout_faults.tcl: placed top with one fault for each check
# =============================================================================

source flow/ruston_slc/setup.tcl
load_stage 6_place
load_constraints

# Each check reports here instead of ending the session, so that all run.
set failures {}
proc stage_failed {message} {
  puts "FLOW-FAIL $message"
  lappend ::failures $message
}

set block [ord::get_db_block]

# u_line1 lifted 1 um, which widens the channel below it past 10 um
set line1 [$block findInst u_line1]
$line1 setPlacementStatus PLACED
lassign [$line1 getLocation] x y
$line1 setLocation $x [expr {$y + [ord::microns_to_dbu 1.0]}]

# u_line6 turned to MX, so that its band faces the macro-facing channel
set line6 [$block findInst u_line6]
$line6 setPlacementStatus PLACED
$line6 setOrient MX

# eq_data[0] moved to the north edge
set pin  [lindex [[$block findBTerm {eq_data[0]}] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set die  [$block getDieArea]
set half  [expr {[$box dy] / 2}]
set layer [$box getTechLayer]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 3}] [expr {[$die yMax] - 2 * $half}] \
  [expr {[$die xMax] / 3 + 2 * $half}] [$die yMax]

# The SI of the tenth flop of chain 3 left open
set flop [lindex [lsearch -all -inline -glob [exec grep -A11 {^chain 3:} $report_dir/scan_chains.rpt] u_*] 9]
[[$block findInst $flop] findITerm SI] disconnect

# The clk_cfg reset synchronizer's second stage moved into channel 1 to 2
set stage [$block findInst {u_cfg_rst_sync.stage\[1\]$_DFF_P_}]
$stage setLocation [ord::microns_to_dbu 100.0] [ord::microns_to_dbu 128.0]

# u_line5 left off its ground
[[$block findInst u_line5] findITerm VSS] disconnect

set expected {
  check_channels            channel
  check_partition_rows      u_line6
  check_pin_edges           {pin eq_data}
  check_scan_chains         {chain 3}
  check_partition_supplies  {u_line5/VSS}
  check_cfg_registers       u_cfg_rst_sync
  check_outline             outline
}
set missed 0
foreach {check pattern} $expected {
  set before [llength $failures]
  if {$check eq "check_outline"} {
    # Outline one pair of rows taller, last because it takes every pin off the edge
    $block setDieArea [odb::Rect 0 0 [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 0.54]}]]
  }
  if {$check eq "check_channels"} {
    check_channels 10.0
  } else {
    $check
  }
  set caught [lsearch -glob [lrange $failures $before end] *$pattern*]
  puts [format "%-26s %s" $check [expr {$caught >= 0 ? "caught its fault" : "MISSED its fault"}]]
  if {$caught < 0} {
    incr missed
  }
}
exit [expr {$missed > 0}]
