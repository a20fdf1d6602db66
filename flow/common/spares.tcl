# ===========================================================================
# spares.tcl: spare cluster insertion and protection
# ===========================================================================

proc spare_table {file} {
  set stream [open $file]
  set rows {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows $line
  }
  close $stream
  return $rows
}

proc spare_recipe {file} {
  set recipe {}
  foreach row [spare_table $file] {
    if {[llength $row] != 3} {
      error "spare recipe line not understood: $row"
    }
    lappend recipe $row
  }
  return $recipe
}

proc spare_sites {file} {
  set sites {}
  foreach row [spare_table $file] {
    switch -- [lindex $row 0] {
      radius - bound {}
      region {
        if {[llength $row] != 6} {
          error "spare region line not understood: $row"
        }
        dict set ::spare_regions [lindex $row 1] [lrange $row 2 5]
      }
      site {
        if {[llength $row] != 7} {
          error "spare site line not understood: $row"
        }
        lappend sites [lrange $row 1 end]
      }
      default {
        error "spare site line not understood: $row"
      }
    }
  }
  return $sites
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Cells are packed in rows about the centre, nearest rows first, on sites
# that no fixed cell, macro halo or blockage holds. They are fixed there at
# once, and the detailed placer moves the logic around them. Two free sites
# around each one keep the placer's padding of one site a side.
proc spare_obstacles {row_box} {
  set block [ord::get_db_block]
  set halo_x [ord::microns_to_dbu 0.5]
  set halo_y [ord::microns_to_dbu 0.54]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set grow_x [expr {[[$inst getMaster] isBlock] ? $halo_x : 0}]
    set grow_y [expr {[[$inst getMaster] isBlock] ? $halo_y : 0}]
    if {[$box yMax] + $grow_y > [$row_box yMin] && [$box yMin] - $grow_y < [$row_box yMax]} {
      lappend taken [list [expr {[$box xMin] - $grow_x}] [expr {[$box xMax] + $grow_x}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc place_cluster {insts x y width region} {
  set block [ord::get_db_block]
  set centre_x [ord::microns_to_dbu $x]
  set centre_y [ord::microns_to_dbu $y]
  set span [ord::microns_to_dbu $width]

  lassign [lmap value [dict get $::spare_regions $region] {ord::microns_to_dbu $value}] region_x0 region_y0 region_x1 region_y1
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $region_y0 || $middle >= $region_y1} {
      continue
    }
    if {$centre_x >= [$box xMin] && $centre_x < [$box xMax]} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set pending $insts
  foreach entry $rows {
    if {[llength $pending] == 0} {
      break
    }
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set low [expr {[$box xMin] + (max(0, $centre_x - $span / 2 - [$box xMin]) / $site_width) * $site_width}]
    set high [expr {min($centre_x + $span / 2, $region_x1, [$box xMax])}]
    set low [expr {max($low, [$box xMin] + (($region_x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width)}]
    set taken [spare_obstacles $box]
    set gap [expr {2 * $site_width}]
    set taken [lmap interval $taken {list [expr {[lindex $interval 0] - $gap}] [expr {[lindex $interval 1] + $gap}]}]
    set cursor $low
    set left {}
    foreach inst $pending {
      set cell_width [[$inst getMaster] getWidth]
      set placed 0
      while {$cursor + $cell_width <= $high} {
        set clash ""
        foreach interval $taken {
          if {$cursor < [lindex $interval 1] && $cursor + $cell_width > [lindex $interval 0]} {
            set clash [lindex $interval 1]
            break
          }
        }
        if {$clash eq ""} {
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor [$box yMin]
          $inst setPlacementStatus FIRM
          set cursor [expr {$cursor + $cell_width + $gap}]
          set placed 1
          break
        }
        set cursor [expr {[$box xMin] + (($clash - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      }
      if {!$placed} {
        lappend left $inst
      }
    }
    set pending $left
  }
  if {[llength $pending] > 0} {
    error "[llength $pending] spare cells found no free site near $x $y"
  }
}

# Every input is tied to the cluster's own tie cells and every output is
# left open. Flop clock pins go on their domain's clock net before the tree
# is built, so that an ECO flop is already balanced.
proc insert_spares {recipe_file sites_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set recipe [spare_recipe $recipe_file]
  set count 0
  foreach site [spare_sites $sites_file] {
    lassign $site cluster x y width domain region
    set clock_term [$block findBTerm $domain]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      error "spare cluster $cluster: no clock net $domain"
    }
    set clock_net [$clock_term getNet]

    set ties {}
    set insts {}
    foreach entry $recipe {
      lassign $entry role master_name tie
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cluster $cluster: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
      if {$inst eq "NULL"} {
        error "spare cluster $cluster: cannot create spare_${cluster}_$role"
      }
      lappend insts $inst
      if {$tie eq "-"} {
        set level [expr {[string match TIEHI* $master_name] ? "hi" : "lo"}]
        set net [odb::dbNet_create $block spare_${cluster}_[expr {$level eq "hi" ? "high" : "low"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        dict set ties $level $net
      }
    }

    foreach inst $insts entry $recipe {
      set tie [lindex $entry 2]
      if {$tie eq "-"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }
    }

    place_cluster $insts $x $y $width $region
    set group [$block findGroup $region]
    foreach inst $insts {
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }
  }
  puts "Spare cells inserted: $count"
  return $count
}

# Each cluster's flops join the scan chain of the nearest chain flop of
# their clock, between it and the flop that it shifts into. A spare flop is
# then shifted and counted like every other, and an ECO that takes one over
# keeps its chain.
proc chain_successors {net} {
  set successors {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend successors $iterm
    }
  }
  return $successors
}

proc stitch_spare_flops {sites_file} {
  set block [ord::get_db_block]
  set stitched 0
  foreach site [spare_sites $sites_file] {
    lassign $site cluster x y width domain region
    set clock_net [[$block findBTerm $domain] getNet]
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set spare_flops {}
    foreach inst [spare_instances] {
      if {[string match spare_${cluster}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
      }
    }

    # Nearest chain flop of the same clock whose output shifts into another flop
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$domain eq "clk_cfg" && $clock ne $clock_net} {
        continue
      }
      if {$domain ne "clk_cfg" && $clock ne $clock_net && [spare_clock_root $clock] ne $clock_net} {
        continue
      }
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL" || [llength [chain_successors $output]] != 1} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spare cluster $cluster: no chain flop on $domain"
    }

    set enable [[$best findITerm SE] getNet]
    set chain_net [[$best findITerm QN] getNet]
    set successor [lindex [chain_successors $chain_net] 0]
    foreach flop $spare_flops {
      set tie [[$flop findITerm SI] getNet]
      $tie setDoNotTouch 0
      [$flop findITerm SI] disconnect
      [$flop findITerm SE] disconnect
      $tie setDoNotTouch 1
      [$flop findITerm SI] connect $chain_net
      [$flop findITerm SE] connect $enable
      set chain_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $chain_net
      incr stitched
    }
    $successor disconnect
    $successor connect $chain_net
    puts [format "Spare cluster %s: flops follow %s, %.1f um away" $cluster [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  protect_spare_flops
  return $stitched
}

# A flop behind a clock gate counts for the gate's clock net.
proc spare_clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [[$inst findITerm CLK] getNet]
      }
    }
  }
  return $net
}

# The detailed placer leaves fixed cells alone, which it also checks.
proc lock_spares {} {
  foreach inst [spare_instances] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "spare [$inst getName] is no longer fixed"
    }
  }
}

# A dont-touch flop stops the tree builder, so the spare flops are free
# while the tree is built and kept from repair before and after it.
proc release_spare_flops {} {
  foreach inst [spare_instances] {
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 0
    }
  }
}

proc protect_spare_flops {} {
  foreach inst [spare_instances] {
    $inst setDoNotTouch 1
  }
}
