# =============================================================================
# checks.tcl: floorplan, pin, supply and scan checks of the top
# =============================================================================

# -----------------------------------------------------------------------------
# Outline and channels
# -----------------------------------------------------------------------------
# The height is whole pairs of rows, so 2:1 holds to half a pair (0.27 um).
proc check_outline {} {
  set die    [[ord::get_db_block] getDieArea]
  set excess [expr {[ord::dbu_to_microns [$die dy]] - [ord::dbu_to_microns [$die dx]] / 2.0}]
  if {abs($excess) > 0.27} {
    stage_failed [format "outline is %.3f to 1, its height %.3f um off 2 to 1" \
      [expr {double([$die dx]) / [$die dy]}] $excess]
  }
}

# Neighbouring partitions, side by side or one over the other, must be no
# more than the channel limit apart.
proc check_channels {limit} {
  set partitions [partition_instances]
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach other $partitions {
      set next [$other getBBox]
      set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
      set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
      set gap_x [ord::dbu_to_microns [expr {[$next xMin] - [$box xMax]}]]
      set gap_y [ord::dbu_to_microns [expr {[$next yMin] - [$box yMax]}]]
      foreach overlap [list $overlap_y $overlap_x] gap [list $gap_x $gap_y] {
        if {$overlap > 0 && $gap >= 0 && $gap < 2 * $limit} {
          puts [format "Channel %s to %s: %.3f um" [$inst getName] [$other getName] $gap]
          if {$gap > $limit} {
            stage_failed "channel between [$inst getName] and [$other getName] is $gap um"
          }
        }
      }
    }
  }
}

# Lines 0 to 3 stand in the west column and 4 to 7 in the east one, from
# south to north. Rows 0 and 1 face one channel with their band edges, which
# carry the access pins, and rows 2 and 3 another.
proc check_partition_rows {} {
  set want {top bottom top bottom}
  foreach inst [partition_instances] {
    regexp {(\d)$} [$inst getName] -> line
    set row    [expr {$line % 4}]
    set column [expr {$line / 4}]
    set box    [$inst getBBox]
    set pin    [[$inst findITerm acc_valid] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge   [expr {[$pin yMin] > $middle ? "top" : "bottom"}]
    if {$edge ne [lindex $want $row]} {
      stage_failed "[$inst getName] has its band on its $edge edge in row $row"
    }
    set twin [[ord::get_db_block] findInst u_line[expr {$row + 4 * (1 - $column)}]]
    if {[[$twin getBBox] yMin] != [$box yMin] || [$twin getOrient] ne [$inst getOrient]} {
      stage_failed "[$inst getName] and [$twin getName] do not share a row"
    }
    set lower [[ord::get_db_block] findInst u_line[expr {$line - 1}]]
    if {$row > 0 && [[$lower getBBox] yMax] > [$box yMin]} {
      stage_failed "[$inst getName] is not north of [$lower getName]"
    }
  }
}

# Every clk_cfg register must stand in the north strip.
proc check_cfg_registers {} {
  set block  [ord::get_db_block]
  set region [lindex [[$block findRegion north_strip] getBoundaries] 0]
  foreach cell [all_registers -clock clk_cfg -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set box  [$inst getBBox]
    if {[$box yMin] < [$region yMin] || [$box yMax] > [$region yMax] || [$box xMin] < [$region xMin] || [$box xMax] > [$region xMax]} {
      stage_failed "clk_cfg register [$inst getName] lies outside the north strip"
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc check_pin_edges {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set edges {eq_* left dec_* right rpt_* right axi_* top clk_* top rst_* top scan_* bottom}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box  [$bterm getBBox]
    set side none
    if {[$box xMin] == [$die xMin]} { set side left }
    if {[$box xMax] == [$die xMax]} { set side right }
    if {[$box yMin] == [$die yMin]} { set side bottom }
    if {[$box yMax] == [$die yMax]} { set side top }
    foreach {pattern edge} $edges {
      if {[string match $pattern $name] && $side ne $edge} {
        stage_failed "pin $name is on the $side edge, not $edge"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
proc check_partition_supplies {} {
  foreach inst [partition_instances] {
    foreach {pin net_name} {VDD VDD VSS VSS} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        stage_failed "[$inst getName]/$pin is not on $net_name"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Loads of a net, looking through the buffers and inverters that repair puts
# on chain and port nets. Returns instance-pin pairs and port names.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# Each chain is traced from its scan_in pin through SI and QN. Chains 0 to 7
# must end on line k's scan_in[0] with clk_core flops only, and chain 8 on
# scan_out[8] with clk_cfg flops only. Every scan flop must lie on one chain.
proc check_scan_chains {} {
  set block [ord::get_db_block]
  array set clock_of {}
  foreach clock {clk_core clk_cfg} {
    foreach cell [all_registers -clock $clock -cells] {
      set clock_of([[$block findInst [get_full_name $cell]] getName]) $clock
    }
  }
  array set visited {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set want [expr {$chain < 8 ? "clk_core" : "clk_cfg"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set ended 0
    while {!$ended} {
      set next ""
      foreach load [chain_loads $net] {
        lassign $load inst pin
        if {$inst eq "port"} {
          if {$chain == 8 && $pin eq {scan_out[8]}} {
            set ended 1
          }
        } elseif {$pin eq "SI"} {
          set next $inst
        } elseif {$chain < 8 && [$inst getName] eq "u_line$chain" && $pin eq {scan_in[0]}} {
          set ended 1
        }
      }
      if {$ended} {
        break
      }
      if {$next eq ""} {
        stage_failed "chain $chain breaks after $length flops at net [$net getName]"
        break
      }
      set name [$next getName]
      if {[info exists visited($name)]} {
        stage_failed "chain $chain meets $name a second time"
        break
      }
      set visited($name) $chain
      if {![info exists clock_of($name)] || $clock_of($name) ne $want} {
        stage_failed "chain $chain holds $name, which is not a $want flop"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    puts "Chain $chain: $length top flops"
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists visited([$inst getName])]} {
      stage_failed "scan flop [$inst getName] is on no chain"
    }
  }
}
