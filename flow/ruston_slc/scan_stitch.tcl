# =============================================================================
# scan_stitch.tcl: first placement and scan chains by location
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_power
load_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# Only the order of the chains is taken from it. Timing-driven placement then
# starts again from these places.
global_placement -density 0.6

# -----------------------------------------------------------------------------
# Chain members
# -----------------------------------------------------------------------------
# The port gates' flops have no scan twin and stay out of the chains.
set cfg_flops {}
foreach cell [all_registers -clock clk_cfg -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![string match u_cfg_port_gate.* [$inst getName]]} {
    lappend cfg_flops $inst
  }
}
set core_flops {}
foreach cell [all_registers -clock clk_core -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend core_flops $inst
  }
}
foreach inst $cfg_flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    stage_failed "clk_cfg register [$inst getName] is no scan flop"
  }
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$scan_count != [llength $cfg_flops] + [llength $core_flops]} {
  stage_failed "$scan_count scan flops, but [llength $core_flops] on clk_core and [llength $cfg_flops] on clk_cfg"
}

# -----------------------------------------------------------------------------
# Split of the clk_core flops
# -----------------------------------------------------------------------------
# Chain k runs from scan_in[k] through the top's segment k into line k's
# first chain. Each flop joins the nearest segment's partition pin while that
# segment has room, nearest pairs first, so that the segments stay equal.
set partitions [partition_instances]
set targets {}
foreach inst $partitions {
  lappend targets [centre [$inst findITerm {scan_in[0]}]]
}
set room [expr {int(ceil([llength $core_flops] / 8.0))}]
set pairs {}
foreach inst $core_flops {
  set here [centre $inst]
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend pairs [list [distance $here [lindex $targets $chain]] $chain $inst]
  }
}
array set members {}
array set taken {}
for {set chain 0} {$chain < 9} {incr chain} {
  set members($chain) {}
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length chain inst
  if {[info exists taken($inst)] || [llength $members($chain)] >= $room} {
    continue
  }
  set taken($inst) 1
  lappend members($chain) $inst
}
set members(8) $cfg_flops

# -----------------------------------------------------------------------------
# Order and stitch
# -----------------------------------------------------------------------------
# Each chain is ordered nearest-first from its scan_in pin, and ends on the
# flop nearest its end pin. Both pin paths are timed at the full clock rate
# in the functional mode, so any long hop must fall between two flops. A
# chain never ends on the first stage of a reset synchronizer, whose input
# is asynchronous.
proc order_chain {start finish flops} {
  set last ""
  set last_length inf
  foreach inst $flops {
    set length [distance $finish [centre $inst]]
    if {$length < $last_length && ![regexp {rst_sync\.stage\W*0\W} [$inst getName]]} {
      set last $inst
      set last_length $length
    }
  }
  set flops [lsearch -all -inline -exact -not $flops $last]

  set ordered {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_length inf
    set index 0
    foreach inst $flops {
      set length [distance $here [centre $inst]]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set here [centre $inst]
    set flops [lreplace $flops $best $best]
  }
  lappend ordered $last
  return $ordered
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set previous [$scan_in getNet]
  if {$chain < 8} {
    set finish [centre [[lindex $partitions $chain] findITerm {scan_in[0]}]]
  } else {
    set finish [centre [$block findBTerm {scan_out[8]}]]
  }
  set ordered [order_chain [centre $scan_in] $finish $members($chain)]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  if {$chain < 8} {
    # The segment's last flop now drives line k's first chain, which the
    # netlist had tied straight to scan_in[k].
    set line_pin [[lindex $partitions $chain] findITerm {scan_in[0]}]
    $line_pin disconnect
    $line_pin connect $previous
    set end_name "[[lindex $partitions $chain] getName]/scan_in\[0\]"
  } else {
    # The netlist ties scan_out[8] low, so the tie cell gives way to a buffer
    # from the chain's last flop.
    set out_net [[$block findBTerm {scan_out[8]}] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_8_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set end_name "scan_out\[8\]"
  }
  puts $chain_report "chain $chain: scan_in\[$chain\] -> [llength $ordered] flops -> $end_name"
  foreach inst $ordered {
    puts $chain_report "  [$inst getName]"
  }
  puts "Chain $chain: [llength $ordered] top flops"
}
close $chain_report

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    stage_failed "scan flop [$inst getName] has no SI"
  }
}
check_scan_chains

save_stage 5_stitch
