# ===========================================================================
# check_floorplan.tcl: placed partition against its floorplan and scan targets
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# The database before placement goes into a database of its own, since a
# session holds one block. A missing or unreadable file fails below.
set start_block NULL
if {[info exists ::env(START_DEF)] && [file readable $::env(START_DEF)]} {
  set start_db [odb::dbDatabase_create]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $start_db $lef
  }
  if {[catch {[odb::read_def [$start_db getTech] $::env(START_DEF)] getBlock} start_block]} {
    set start_block NULL
  }
}

# With PLACED_DEF given, the utilization and region limits are judged on
# the placed design and the figures of CHECK_DEF are reported beside them.
set placed_block NULL
if {[info exists ::env(PLACED_DEF)]} {
  set placed_db [odb::dbDatabase_create]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $placed_db $lef
  }
  if {![file readable $::env(PLACED_DEF)]
      || [catch {[odb::read_def [$placed_db getTech] $::env(PLACED_DEF)] getBlock} placed_block]} {
    puts "FAIL  placed_design          no readable PLACED_DEF $::env(PLACED_DEF)"
    exit 1
  }
}

# A test case edits the design here to show that the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set macro_name        fakeram_256x64
set gain_prefix       u_gain.
set history_prefix    u_hist.
set stripe_range      {4.0 6.0}
set column_range      {20.0 28.0}
set halo_x            0.5
set halo_y            0.54
set utilization_range {54.0 65.0}
set start_target      56.0
set region_limit      65.0
set tap_distance      30.0
set top_layer         M6
set chain_count       4
set first_stage       {*rst_sync*stage*0*}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macros {}
set withdrawn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $macro_name} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    } else {
      incr withdrawn
    }
  }
}
set macros [lsort -integer -index 0 $macros]
result macro_count [expr {[llength $macros] == 12 && $withdrawn == 0}] \
  "[llength $macros] x $macro_name, $withdrawn other macros"

# West to east: eight gain macros, then four history macros, as facing
# pairs of a mirrored and an unmirrored macro.
set order_faults {}
set index 0
foreach entry $macros {
  set inst [lindex $entry 1]
  set prefix [expr {$index < 8 ? $gain_prefix : $history_prefix}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[string first $prefix [$inst getName]] != 0} {
    lappend order_faults "[$inst getName] at position $index"
  }
  if {[$inst getOrient] ne $orient} {
    lappend order_faults "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {[[$inst getBBox] yMin] - [$core yMin] > 0.1 * $units} {
    lappend order_faults "[$inst getName] is off the south core edge"
  }
  incr index
}
result macro_orientation [expr {[llength $order_faults] == 0}] \
  "[expr {12 - [llength $order_faults]}] in place [join $order_faults {; }]"

set gap_faults {}
set gaps {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  lappend gaps [um [expr {[[[lindex $right 1] getBBox] xMin] - [[[lindex $left 1] getBBox] xMax]}]]
}
for {set pair 0} {$pair < 6} {incr pair} {
  set stripe [lindex $gaps [expr {2 * $pair}]]
  if {$stripe < [lindex $stripe_range 0] || $stripe > [lindex $stripe_range 1]} {
    lappend gap_faults "stripe $pair is $stripe um"
  }
}
set column [lindex $gaps 7]
if {$column < [lindex $column_range 0] || $column > [lindex $column_range 1]} {
  lappend gap_faults "column is $column um"
}
set stripes {}
foreach {stripe next} $gaps {
  lappend stripes [format %.2f $stripe]
}
result macro_spacing [expr {[llength $gap_faults] == 0}] \
  "stripes [join $stripes /] um, column [format %.2f $column] um [join $gap_faults {; }]"

# ---------------------------------------------------------------------------
# Keep-outs and utilization
# ---------------------------------------------------------------------------

set macro_top [[[lindex $macros 0 1] getBBox] yMax]
set regions [list band [list [$core xMin] $macro_top [$core xMax] [$core yMax]]]
set stripe_index 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set low [[[lindex $left 1] getBBox] xMax]
  set high [[[lindex $right 1] getBBox] xMin]
  if {$high <= $low} {
    continue
  }
  set name [expr {$high - $low < 10 * $units ? "stripe[incr stripe_index]" : "column"}]
  lappend regions $name [list $low [$core yMin] $high $macro_top]
}

set keepout_faults 0
set cell_area 0.0
set macro_area 0.0
foreach {name box} $regions {
  set used($name) 0.0
}
array set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match -nocase *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach entry $macros {
    set macro_box [[lindex $entry 1] getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x * $units && [$box xMin] < [$macro_box xMax] + $halo_x * $units
        && [$box yMax] > [$macro_box yMin] - $halo_y * $units && [$box yMin] < [$macro_box yMax] + $halo_y * $units} {
      incr keepout_faults
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used($name) [expr {$used($name) + $area}]
    }
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps([$box yMin]) [um $x]
  } else {
    lappend cells [list [$box yMin] [um $x] [$inst getName]]
  }
}
result macro_keepout [expr {$keepout_faults == 0}] "$keepout_faults cells inside a macro halo"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set utilization_text [format "%.1f %% (utilisation_pct %.1f %%)" $utilization \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Cell area of the placed design, in all and by region
proc placed_area {block regions} {
  set total 0.0
  foreach {name box} $regions {
    dict set used $name 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match -nocase *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total [expr {$total + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set used $name [expr {[dict get $used $name] + $area}]
      }
    }
  }
  return [list $total $used]
}

if {$placed_block ne "NULL"} {
  lassign [placed_area $placed_block $regions] placed_cells placed_used
  set placed_utilization [expr {100.0 * $placed_cells / ($core_area - $macro_area)}]
  result logic_utilization \
    [expr {$placed_utilization >= [lindex $utilization_range 0] && $placed_utilization <= [lindex $utilization_range 1]}] \
    [format "%.1f %% placed (utilisation_pct %.1f %%); %s routed" $placed_utilization \
      [expr {100.0 * ($placed_cells + $macro_area) / $core_area}] $utilization_text]
} else {
  result logic_utilization \
    [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
    $utilization_text
}

# Starting utilization, on the database before placement
if {$start_block eq "NULL"} {
  result start_utilization 0 "no readable START_DEF"
} else {
  set start_core [$start_block getCoreArea]
  set start_cells 0.0
  set start_macros 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set start_macros [expr {$start_macros + $area}]
    } elseif {![string match -nocase *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set start_cells [expr {$start_cells + $area}]
    }
  }
  set free_area [expr {[um [$start_core dx]] * [um [$start_core dy]] - $start_macros}]
  set start_utilization [expr {100.0 * $start_cells / $free_area}]

  # The core height moves in whole rows, so the best row count is within half a step.
  set row_height [um [[[lindex [$start_block getRows] 0] getSite] getHeight]]
  set row_step [expr {$start_target * [um [$start_core dx]] * $row_height / $free_area}]
  set tolerance [expr {$row_step / 2}]

  set same_core [expr {[$start_block getDbUnitsPerMicron] == $units
                       && [$start_core xMin] == [$core xMin] && [$start_core yMin] == [$core yMin]
                       && [$start_core xMax] == [$core xMax] && [$start_core yMax] == [$core yMax]}]
  result start_utilization [expr {$same_core && abs($start_utilization - $start_target) <= $tolerance}] \
    [format "%.2f %% against %.1f +/- %.2f %%, one row %.2f %% (%.1f um2 in %.1f um2, utilisation_pct %.1f %%)%s" \
      $start_utilization $start_target $tolerance $row_step $start_cells $free_area \
      [expr {100.0 * ($start_cells + $start_macros) / ($free_area + $start_macros)}] \
      [expr {$same_core ? "" : ", core differs from CHECK_DEF"}]]
}

set dense {}
set densities {}
set judged_densities {}
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set region_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set density [expr {100.0 * $used($name) / $region_area}]
  lappend densities [format "%s %.0f" $name $density]
  if {$placed_block ne "NULL"} {
    set density [expr {100.0 * [dict get $placed_used $name] / $region_area}]
    lappend judged_densities [format "%s %.0f" $name $density]
  }
  if {$density > $region_limit} {
    lappend dense $name
  }
}
if {$placed_block ne "NULL"} {
  result region_density [expr {[llength $dense] == 0}] \
    "placed [join $judged_densities {, }]; routed [join $densities {, }]"
} else {
  result region_density [expr {[llength $dense] == 0}] [join $densities ", "]
}

# Spare cells
# Spares join at placement, so the start holds none and the starting figure
# is that of the logic alone. Their area is part of every figure above.
proc spare_area {block regions} {
  set count 0
  set total 0.0
  foreach {name region} $regions {
    dict set used $name 0.0
  }
  if {$block eq "NULL"} {
    return [list 0 0.0 $used]
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
    set total [expr {$total + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set used $name [expr {[dict get $used $name] + $area}]
      }
    }
  }
  return [list $count $total $used]
}

lassign [spare_area $block $regions] spare_count spare_total spare_used
lassign [spare_area $start_block $regions] start_spare_count
set spare_regions {}
dict for {name area} $spare_used {
  if {$area > 0} {
    lappend spare_regions [format "%s %.1f" $name $area]
  }
}
set spare_detail [format "%d cells, %.1f um2 (%s)" $spare_count $spare_total [join $spare_regions {, }]]
if {$placed_block ne "NULL"} {
  lassign [spare_area $placed_block $regions] placed_spare_count placed_spare_total
  append spare_detail [format "; placed %d cells, %.1f um2" $placed_spare_count $placed_spare_total]
}
result spare_area [expr {$start_block ne "NULL" && $start_spare_count == 0}] \
  "$spare_detail; $start_spare_count at the start"

# Each cell needs a tap in its own row within the distance, which covers
# both of its wells.
set far 0
foreach cell $cells {
  lassign $cell row x name
  set nearest 1e9
  if {[info exists taps($row)]} {
    foreach tap $taps($row) {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {$nearest > $tap_distance} {
    incr far
  }
}
result tap_distance [expr {$far == 0}] "$far cells farther than $tap_distance um from a tap"

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return south
}

set pin_faults {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    tone_*  { set side west }
    dec_*   -
    rpt_*   { set side east }
    default { set side north }
  }
  set actual [pin_side $bterm]
  if {$actual ne $side} {
    lappend pin_faults "$name on the $actual edge"
    continue
  }
  if {$side eq "west" || $side eq "east"} {
    if {[[$bterm getBBox] yMin] < $macro_top} {
      lappend pin_faults "$name is beside a macro"
    }
  }
  if {[string match acc_* $name] && abs([[$bterm getBBox] xCenter] - $middle) > 20 * $units} {
    lappend pin_faults "$name is not mid-way along the band edge"
  }
}
result pin_sides [expr {[llength $pin_faults] == 0}] [join [lrange $pin_faults 0 5] "; "]

set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
set settings [open [file join [file dirname [info script]] .. flow slc_line.mk]]
set flow_layer [regexp -inline {MAX_ROUTING_LAYER=(\w+)} [read $settings]]
close $settings
result routing_layers [expr {$high_shapes == 0 && [lindex $flow_layer 1] eq $top_layer}] \
  "$high_shapes pin or grid shapes above $top_layer, flow limit [lindex $flow_layer 1]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Buffers and inverters that repair put on a chain are followed through.
proc chain_next {net} {
  set found {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

# scan_en reaches the flops through the port buffer and a tree of
# buffers and inverter pairs, so the inversions along the way are counted.
array set enable_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set enable_nets($net) $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
}

set chained 0
set chain_faults {}
set lengths {}
array set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [chain_next $net] found ports
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $found 0]
    if {[info exists seen($inst)]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    set seen($inst) $chain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$net eq "NULL" || [lsearch -exact [lindex [chain_next $net] 1] scan_out\[$chain\]] < 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match $first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}

set flops 0
set plain 0
set free_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr flops
    set enable [[$inst findITerm SE] getNet]
    if {![info exists enable_nets($enable)] || $enable_nets($enable)} {
      incr free_enable
    }
  } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
    incr plain
  }
}
if {$chained != $flops} {
  lappend chain_faults "[expr {$flops - $chained}] scan flops in no chain"
}
if {$plain > 0 || $free_enable > 0} {
  lappend chain_faults "$plain flops without scan, $free_enable scan flops off scan_en"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "lengths [join $lengths /] of $flops flops [join $chain_faults {; }]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
