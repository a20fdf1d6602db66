# ===========================================================================
# stitch.tcl: slc_line first placement and scan chains by location
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 3_power
load_constraints

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Chain members
# ---------------------------------------------------------------------------

# Every scan flop must hang on clk_core, through buffers and clock gates
# only, so that one chain never mixes clocks.
proc clock_sinks {port} {
  set sinks {}
  set pending [list [[[block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set scan_flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set clocked [clock_sinks clk_core]
if {[llength $clocked] != [llength $scan_flops]} {
  stage_failed "[llength $scan_flops] scan flops, but only [llength $clocked] on clk_core"
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Chain k takes the flops between its scan_in and scan_out pins along the
# north edge, and runs down and up columns 4 um wide from west to east.
proc pin_x {name} {
  set box [[[block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set column_width [database_units 4.0]
set limits {}
for {set chain 0} {$chain < 3} {incr chain} {
  lappend limits [expr {([pin_x scan_out\[$chain\]] + [pin_x scan_in\[[expr {$chain + 1}]\]]) / 2}]
}

foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set chain 0
  while {$chain < 3 && $x >= [lindex $limits $chain]} {
    incr chain
  }
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 == 0 ? -$y : $y}]
  lappend members($chain) [list $column $key $inst]
}

# A chain must not end on the first stage of a synchronizer, whose
# crossing check would then see a scan path into it.
set first_stage_pattern {*rst_sync*stage*0*}

set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 4} {incr chain} {
  if {![info exists members($chain)]} {
    stage_failed "chain $chain has no flops"
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $members($chain)]] {
    lappend order [lindex $entry 2]
  }
  if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  set chain_order($chain) $order
  puts $stream [format "chain %d  %5d flops  %s -> %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $stream

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out to 0 through a tie cell and port buffers. Those
# are removed once nothing else loads them.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_logic $old_net
  }
  $bterm connect $net
}

for {set chain 0} {$chain < 4} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $chain_order($chain) {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }
  drive_port scan_out\[$chain\] $previous
}

check_constrained $::env(REPORTS_DIR)/stitch_unconstrained.rpt
report_utilization $::env(REPORTS_DIR)/stitch_utilization.rpt
save_stage 4_stitch
write_def $::env(RESULTS_DIR)/4_stitch.def
