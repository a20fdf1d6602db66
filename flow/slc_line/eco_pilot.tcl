# ===========================================================================
# eco_pilot.tcl: slc_line pilot-only tracking ECO on the routed partition
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(REPORTS_DIR)
set eco_log [open $report_dir/eco_pilot.txt w]

proc note {text} {
  puts $::eco_log $text
  puts $text
}

# ---------------------------------------------------------------------------
# Timing before the change
# ---------------------------------------------------------------------------

proc note_slack {when} {
  extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
  foreach corner $::env(CORNERS) {
    note [format "%-6s %-6s setup %8.2f ps  hold %8.2f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

note_slack before

# ---------------------------------------------------------------------------
# Incremental routing starts before the edits
# ---------------------------------------------------------------------------

global_route -start_incremental

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_pilot_logic.tcl]

# ---------------------------------------------------------------------------
# Sites clear of other wiring
# ---------------------------------------------------------------------------

# The detailed router rips up a neighbour whose wire runs over a new pin. Each
# new cell therefore takes the nearest site, among those held only by decap
# and fill, where no other net's wire comes within a track of its signal pins
# on the pin's own layer, and as few as can be on the layers above up to M3.
set near_x     [database_units 6.0]
set near_y     [database_units 1.35]
set far_x      [database_units 20.0]
set far_y      [database_units 2.7]
set pin_margin [database_units 0.036]

proc overlaps {box x0 y0 x1 y1} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  return [expr {$box_x1 > $x0 && $box_x0 < $x1 && $box_y1 > $y0 && $box_y0 < $y1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc within {boxes x0 y0 x1 y1} {
  set found {}
  foreach box $boxes {
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      lappend found $box
    }
  }
  return $found
}

# Search area
set reach_x [expr {$far_x + [database_units 2.0]}]
set reach_y [expr {$far_y + [database_units 0.6]}]
set region {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set box [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  if {$region eq ""} {
    set region $box
  }
  set region [list [expr {min([lindex $region 0], [lindex $box 0])}] [expr {min([lindex $region 1], [lindex $box 1])}] \
    [expr {max([lindex $region 2], [lindex $box 2])}] [expr {max([lindex $region 3], [lindex $box 3])}]]
}

# Wires of untouched nets by routing level, vias by their lower layer
set touched_names [dict create]
foreach net $touched_nets {
  dict set touched_names [$net getName] 1
}
foreach level {1 2 3} {
  set foreign($level) {}
}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_names [$net getName]] \
      || ![overlaps $region {*}[corners [$wire getBBox]]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set box [corners $shape]
    if {$level <= 3 && [overlaps $region {*}$box]} {
      lappend foreign($level) $box
    }
  }
}

# Cells that stay
set taken {}
foreach inst [[block] getInsts] {
  if {[string match FILLER_* [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [corners [$inst getBBox]]
  if {[overlaps $region {*}$box]} {
    lappend taken $box
  }
}

# Signal pin shapes and obstructions on routing layers, relative to the cell
# origin, for the two row orientations. An obstruction is checked on its own
# layer only, up to which it is marked.
proc pin_shapes {master orient} {
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box 3]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list $box 0]
  }
  set shapes {}
  foreach entry $boxes {
    lassign $entry box top
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lassign [corners $box] x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set level [$layer getRoutingLevel]
    lappend shapes [list $level [expr {max($level, $top)}] $x0 $y0 $x1 $y1]
  }
  return $shapes
}

# Wire shapes near the pins: one on the pin's own layer counts for a
# thousand, since the router can only reach the pin, or clear the cell's
# own metal, by moving it.
proc site_cost {shapes x y wires} {
  set margin $::pin_margin
  set cost 0
  foreach shape $shapes {
    lassign $shape level top x0 y0 x1 y1
    set box [list [expr {$x + $x0 - $margin}] [expr {$y + $y0 - $margin}] \
      [expr {$x + $x1 + $margin}] [expr {$y + $y1 + $margin}]]
    for {set above $level} {$above <= min($top, 3)} {incr above} {
      set near [llength [within [dict get $wires $above] {*}$box]]
      incr cost [expr {$above == $level ? 1000 * $near : $near}]
    }
  }
  return $cost
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# Candidate sites within the search box around the anchor (where add_cell
# left the cell) are taken in order of the distance of their centre from the
# targets. The first that costs less than enough is taken, or else the
# cheapest.
proc place_clear {inst search_x search_y targets enough} {
  lassign [$inst getLocation] anchor_x anchor_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [expr {$anchor_x - $search_x}]
  set y0 [expr {$anchor_y - $search_y}]
  set x1 [expr {$anchor_x + $search_x + $width}]
  set y1 [expr {$anchor_y + $search_y + $height}]
  set taken [within $::taken $x0 $y0 $x1 $y1]
  set margin $::pin_margin
  set wires [dict create]
  foreach level {1 2 3} {
    dict set wires $level [within $::foreign($level) [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }

  set sites {}
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$y < $y0 || $y + $height > $y1} {
      continue
    }
    set step [[$row getSite] getWidth]
    set first [expr {[$row_box xMin] + max(0, ($x0 - [$row_box xMin] + $step - 1) / $step) * $step}]
    for {set x $first} {$x + $width <= min($x1, [$row_box xMax])} {incr x $step} {
      set centre_x [expr {$x + $width / 2}]
      set centre_y [expr {$y + $height / 2}]
      set gap {}
      foreach target $targets {
        set distance [box_distance $centre_x $centre_y $target]
        if {$gap eq "" || $distance < $gap} {
          set gap $distance
        }
      }
      lappend sites [list $gap $x $y [$row getOrient]]
    }
  }

  set best {}
  foreach site [lsort -integer -index 0 $sites] {
    lassign $site gap x y orient
    if {[llength [within $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]] > 0} {
      continue
    }
    if {![info exists shapes($orient)]} {
      set shapes($orient) [pin_shapes [$inst getMaster] $orient]
    }
    set cost [site_cost $shapes($orient) $x $y $wires]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $orient]
    }
    if {$cost < $enough} {
      break
    }
  }
  return $best
}

# A register is kept near its clock leaf's wiring, since the leaf's added
# wire delays the other registers on it.
proc clock_targets {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      continue
    }
    set targets {}
    $::shapes begin [[$iterm getNet] getWire]
    while {[$::shapes next $::shape]} {
      lappend targets [corners $::shape]
    }
    return $targets
  }
  lassign [centre $inst] x y
  return [list [list $x $y $x $y]]
}

# Widest cells first, since they find a clear site least often
set by_width {}
foreach inst $new_cells {
  lappend by_width [list [[$inst getMaster] getWidth] $inst]
}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  set inst [lindex $entry 1]
  set targets [clock_targets $inst]
  set site [place_clear $inst $near_x $near_y $targets 1]
  if {$site eq "" || [lindex $site 0] >= 1000} {
    set site [place_clear $inst $far_x $far_y $targets 1000]
  }
  if {$site eq ""} {
    stage_failed "no free site within reach of [$inst getName]"
  }
  lassign $site cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set master [$inst getMaster]
  lappend taken [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  if {$cost > 0} {
    note "[$inst getName]: site cost $cost from other nets' wires near its pins"
  }
}

# ---------------------------------------------------------------------------
# Room among the decap and fill cells
# ---------------------------------------------------------------------------

# Only the decap and fill cells under a new cell are removed, and the gaps
# beside them are filled again below.
set removed {}
foreach inst [[block] getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach cell $new_cells {
    if {[overlaps $box {*}[corners [$cell getBBox]]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set removed [lsort -index 0 $removed]
note "decap and fill cells removed: [llength $removed]"
set removed_stream [open $report_dir/eco_pilot_removed.txt w]
foreach entry $removed {
  puts $removed_stream [join $entry]
}
close $removed_stream

# The legalizer runs with every other cell locked, as a check: it must find
# the new cells legal where they stand.
set chosen [dict create]
foreach inst $new_cells {
  dict set chosen [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  if {[$inst getLocation] ne [dict get $chosen [$inst getName]]} {
    stage_failed "detailed placement moved [$inst getName] off its chosen site"
  }
}

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "  %-34s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# ---------------------------------------------------------------------------
# Refill
# ---------------------------------------------------------------------------

set decap_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILL_ [concat $decap_cells $::env(FILL_CELLS)]
global_connect
check_supplies
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets touched: [llength $touched_nets]"
set touched_stream [open $report_dir/eco_pilot_nets.txt w]
foreach net $touched_nets {
  puts $touched_stream [$net getName]
}
close $touched_stream

global_route -end_incremental -congestion_report_file $report_dir/eco_pilot_congestion.rpt

# Every other net is made special for the route, with its wiring copied to
# special wires and its own wire set aside. The router then treats that
# wiring as fixed, like the supply grid, and cannot rip it up. Nets with a
# non-default rule stay routable, since special wires lose the rule's
# spacing and new wires would hug the clock trunks; they are routed first,
# so that they give way last.
set held  {}
set ruled {}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $touched_nets $net] >= 0} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
note "nets held: [llength $held], with a non-default rule and routed first: [llength $ruled]"

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $report_dir/eco_pilot_drc.rpt \
  -first_nets           $ruled \
  -verbose              1

# Held nets back to their own wires
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# ---------------------------------------------------------------------------
# Finish checks
# ---------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose

set drc_report $report_dir/eco_pilot_final_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {[file size $drc_report] > 0} {
  stage_failed "the ECO breaks the routing rules, listed in $drc_report"
}
check_antennas -report_file $report_dir/eco_pilot_antenna.rpt

set clock_slew_report $report_dir/eco_pilot_clock_slew.rpt
set slow_clock_pins [report_clock_slew $clock_slew_report $::env(CLOCK_SLEW_LIMIT)]
if {$slow_clock_pins > 0} {
  stage_failed "$slow_clock_pins clock pins over $::env(CLOCK_SLEW_LIMIT) ps, listed in $clock_slew_report"
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

note_slack after

# The new nets meet Liberty's slew and capacitance limits at both corners,
# as the rest of the partition does.
set limits_report $report_dir/eco_pilot_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits_report
if {[file size $limits_report] > 0} {
  stage_failed "slew or capacitance over Liberty's limits, listed in $limits_report"
}
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells eco_pilot_*]] \
    -fields {fanout cap slew} > $report_dir/eco_pilot_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells eco_pilot_*]] \
    -fields {fanout cap slew} > $report_dir/eco_pilot_hold_$corner.rpt
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

close $eco_log
write_db      $::env(RESULTS_DIR)/9_finish.odb
write_db      $::env(FINAL_DIR)/slc_line.odb
write_def     $::env(FINAL_DIR)/slc_line.def
write_verilog $::env(FINAL_DIR)/slc_line.v
