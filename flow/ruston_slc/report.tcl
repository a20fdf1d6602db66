# =============================================================================
# report.tcl: placed-top reports, global route and channel crossings
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place
load_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach clock {clk_core clk_cfg} {
  set ends [all_registers -clock $clock -data_pins]
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set worst($clock) [get_property $path slack]
  puts [format "Worst setup slack to %s: %.1f ps" $clock $worst($clock)]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Threshold-voltage shares count the top's own cells, taps included.
array set flavor_count {R 0 L 0 SL 0}
set own_cells 0
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    incr flavor_count($flavor)
    incr own_cells
    if {![string match TAPCELL* [$master getName]]} {
      incr logic_cells
      set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set vt_report [open $report_dir/place_cells.rpt w]
puts $vt_report [format "%-6s %8s %7s" Flavor Cells Share]
foreach flavor {R L SL} {
  puts $vt_report [format "%-6s %8d %6.1f%%" ${flavor}VT $flavor_count($flavor) \
    [expr {100.0 * $flavor_count($flavor) / $own_cells}]]
}
puts $vt_report [format "%-6s %8d" Total $own_cells]
puts $vt_report [format "Cells without taps and endcaps: %d, %.1f um2" $logic_cells $logic_area]
close $vt_report

# -----------------------------------------------------------------------------
# Region density
# -----------------------------------------------------------------------------
report_region_density $report_dir/place_density.rpt

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The router writes its congestion file only when some gcell overflows.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt

# -----------------------------------------------------------------------------
# Channel crossings
# -----------------------------------------------------------------------------
# The east-west buses can pass a partition row only in the corridors between
# the rows: the south strip, the three row channels and the north strip. For
# each corridor and each vertical crossing line, the report gives the
# horizontal tracks on M2, M4 and M6 and the nets whose global route crosses
# the line there. The lines are both ends of every channel and the middle of
# each column. M2 is listed but left to the cells, so the use counts the M4
# and M6 tracks alone.
set partitions [partition_instances]
set die [$block getDieArea]
set row_edges {}
foreach inst [lrange $partitions 0 3] {
  set box [$inst getBBox]
  lappend row_edges [$box yMin] [$box yMax]
}
set row_edges [lsort -integer $row_edges]
set corridors [list south_strip [$die yMin] [lindex $row_edges 0]]
foreach name {channel_01 channel_12 channel_23} {low high} [lrange $row_edges 1 end-1] {
  lappend corridors $name $low $high
}
lappend corridors north_strip [lindex $row_edges end] [$die yMax]

set west_box [[lindex $partitions 0] getBBox]
set east_box [[lindex $partitions 4] getBBox]
# The end lines stand 3 um inside the channel, so that the margin's own wires
# in the gcells along the partition edge are not counted as crossing.
set inside [ord::microns_to_dbu 3]
set lines [list \
  west_end      [expr {[$west_box xMin] + $inside}] \
  west_middle   [expr {([$west_box xMin] + [$west_box xMax]) / 2}] \
  column_west   [expr {[$west_box xMax] - $inside}] \
  column_east   [expr {[$east_box xMin] + $inside}] \
  east_middle   [expr {([$east_box xMin] + [$east_box xMax]) / 2}] \
  east_end      [expr {[$east_box xMax] - $inside}] \
]

proc track_count {layer low high} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y > $low && $y < $high} {
      incr count
    }
  }
  return $count
}

# Nets whose horizontal guides span the line inside the corridor
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch {M2 M4 M6} $layer] < 0} {
      continue
    }
    set box [$guide getBox]
    lappend crossing_nets [list [$net getName] $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

set crossing_report [open $report_dir/route_crossings.rpt w]
puts $crossing_report [format "%-12s %-12s %9s %7s %9s %7s %7s" Corridor Line "M2 tracks" "M2 nets" \
  "M4+M6 tracks" "nets" Use]
foreach {corridor low high} $corridors {
  set lower_tracks [track_count M2 $low $high]
  set upper_tracks [expr {[track_count M4 $low $high] + [track_count M6 $low $high]}]
  foreach {line x} $lines {
    array unset lower_seen
    array unset upper_seen
    foreach entry $crossing_nets {
      lassign $entry name layer xl xh yl yh
      if {$xl < $x && $xh > $x && $yh > $low && $yl < $high} {
        if {$layer eq "M2"} {
          set lower_seen($name) 1
        } else {
          set upper_seen($name) 1
        }
      }
    }
    set upper_nets [array size upper_seen]
    puts $crossing_report [format "%-12s %-12s %9d %7d %12d %7d %6.1f%%" $corridor $line $lower_tracks \
      [array size lower_seen] $upper_tracks $upper_nets [expr {100.0 * $upper_nets / max($upper_tracks, 1)}]]
  }
}
close $crossing_report

# -----------------------------------------------------------------------------
# Worst paths and where they run
# -----------------------------------------------------------------------------
# Every endpoint within 150 ps of failing is listed with its start, its end,
# the distance between them, the summed driver-to-load distance along the
# path, and the areas of the floorplan that its pins pass through.
proc pin_point {name} {
  set block [ord::get_db_block]
  set object [$block findITerm $name]
  if {$object eq "NULL"} {
    set object [$block findBTerm $name]
    if {$object eq "NULL"} {
      return {}
    }
  }
  return [centre $object]
}

proc area_of {point} {
  lassign $point x y
  foreach inst [partition_instances] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [$inst getName]
    }
  }
  set west [[lindex [partition_instances] 0] getBBox]
  set east [[lindex [partition_instances] 4] getBBox]
  if {$x < [$west xMin]} {
    return west_margin
  }
  if {$x > [$east xMax]} {
    return east_margin
  }
  foreach {corridor low high} $::corridors {
    if {$y >= $low && $y <= $high} {
      return $corridor
    }
  }
  return column_channel
}

set path_report [open $report_dir/place_paths.rpt w]
puts $path_report [format "%8s %6s %9s %9s  %s" Slack Cells "Span um" "Wire um" "Start -> end / areas passed"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 150 -sort_by_slack] {
  # The path's pins begin at the clock source, so the clock part is cut off.
  set pins  [lreverse [[$path_end path] pins]]
  set start [get_full_name [get_property $path_end startpoint]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  set pins  [lrange $pins [expr {max($first, 0)}] end]
  set points {}
  set areas {}
  set cells 0
  set wire 0
  set previous {}
  foreach pin $pins {
    set point [pin_point [get_full_name $pin]]
    if {$point eq {}} {
      continue
    }
    set area [area_of $point]
    if {[lindex $areas end] ne $area} {
      lappend areas $area
    }
    if {[get_property $pin direction] eq "input" && $previous ne {}} {
      set wire [expr {$wire + [distance $previous $point]}]
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
    set previous $point
    lappend points $point
  }
  set span [distance [lindex $points 0] [lindex $points end]]
  puts $path_report [format "%8.1f %6d %9.1f %9.1f  %s -> %s" [get_property $path_end slack] $cells \
    [ord::dbu_to_microns $span] [ord::dbu_to_microns $wire] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  puts $path_report [format "%36s %s" "" [join $areas " > "]]
}
close $path_report

# -----------------------------------------------------------------------------
# Overflow at the channel ends
# -----------------------------------------------------------------------------
# Congested gcells of the router's report are summed for each corridor within
# 12 um of each crossing line.
set congestion_text ""
if {[file exists $report_dir/route_congestion.rpt]} {
  set congestion [open $report_dir/route_congestion.rpt]
  set congestion_text [read $congestion]
  close $congestion
}
set markers [regexp -all -inline {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $congestion_text]
set overflow_report [open $report_dir/route_channel_ends.rpt w]
puts $overflow_report [format "%-12s %-12s %9s" Corridor Line Overflow]
foreach {corridor low high} $corridors {
  foreach {line x} $lines {
    set overflow 0
    foreach {match amount xl yl xh yh} $markers {
      set xc [ord::microns_to_dbu [expr {($xl + $xh) / 2}]]
      set yc [ord::microns_to_dbu [expr {($yl + $yh) / 2}]]
      if {abs($xc - $x) <= [ord::microns_to_dbu 12] && $yc >= $low && $yc <= $high} {
        incr overflow $amount
      }
    }
    puts $overflow_report [format "%-12s %-12s %9d" $corridor $line $overflow]
  }
}
close $overflow_report

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set total_overflow 0
foreach {match amount xl yl xh yh} $markers {
  incr total_overflow $amount
}
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-34s %10.1f" "Worst setup slack, clk_core (ps)" $worst(clk_core)]
puts $summary [format "%-34s %10.1f" "Worst setup slack, clk_cfg (ps)" $worst(clk_cfg)]
puts $summary [format "%-34s %10.1f" "Total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-34s %10d" "Global-route overflow (tracks)" $total_overflow]
puts $summary [format "%-34s %10d" "Top cells, taps excluded" $logic_cells]
puts $summary [format "%-34s %10.1f" "Top cell area, taps excluded (um2)" $logic_area]
puts $summary [format "%-34s %9.1f%%" "SLVT share of the top's cells" [expr {100.0 * $flavor_count(SL) / $own_cells}]]
close $summary

save_stage 7_route_check
write_def $stage_dir/7_route_check.def
