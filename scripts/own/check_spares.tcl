# =============================================================================
# check_spares.tcl: spare cluster census of one level
# =============================================================================

set kit_dir     $::env(KIT_DIR)
set def_file    $::env(SPARE_DEF)
set recipe_file $::env(SPARE_RECIPE)
set sites_file  $::env(SPARE_SITES)
set report_file $::env(SPARE_REPORT)
set level       [file rootname [file tail $def_file]]

proc spares_failed {message} {
  puts "SPARES FAIL $::level: $message"
  exit 1
}

foreach file [list $def_file $recipe_file $sites_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    spares_failed "$file is missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Recipe and sites
# -----------------------------------------------------------------------------
proc table_rows {file} {
  set stream [open $file]
  set rows {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend rows [list $number $line]
    }
  }
  close $stream
  return $rows
}

proc is_number {args} {
  foreach value $args {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  return 1
}

set recipe {}
foreach row [table_rows $recipe_file] {
  lassign $row number line
  if {[llength $line] != 3 || [lindex $line 2] ni {lo hi -}
      || ([lindex $line 2] eq "-" && ![regexp {^TIE(HI|LO)} [lindex $line 1]])} {
    spares_failed "$recipe_file:$number not understood: $line"
  }
  lappend recipe $line
}
if {[llength $recipe] == 0} {
  spares_failed "$recipe_file holds no cells"
}

set radius ""
set bound  ""
set regions {}
set sites {}
foreach row [table_rows $sites_file] {
  lassign $row number line
  set fields [lrange $line 1 end]
  switch -- [lindex $line 0] {
    radius - bound {
      if {[llength $fields] != 1 || ![is_number {*}$fields]} {
        spares_failed "$sites_file:$number not understood: $line"
      }
      set [lindex $line 0] [lindex $fields 0]
    }
    region {
      if {[llength $fields] != 5 || ![is_number {*}[lrange $fields 1 4]]} {
        spares_failed "$sites_file:$number not understood: $line"
      }
      dict set regions [lindex $fields 0] [lrange $fields 1 4]
    }
    site {
      lassign $fields cluster x y width domain region
      if {[llength $fields] != 6 || ![is_number $x $y $width] || ![dict exists $regions $region]
          || [dict exists $sites $cluster]} {
        spares_failed "$sites_file:$number not understood: $line"
      }
      dict set sites $cluster [list $x $y $domain $region]
    }
    default {
      spares_failed "$sites_file:$number not understood: $line"
    }
  }
}
if {$radius eq "" || [dict size $sites] == 0} {
  spares_failed "$sites_file gives no radius or no site"
}

# -----------------------------------------------------------------------------
# Master rule
# -----------------------------------------------------------------------------
# Every spare is RVT or LVT at the smallest drive the flow may use, whatever
# the recipe names. The x1p and xp cells are on the dont-use list, so the
# buffer is BUFx2 (HB1xp67 is barred) and every other function is x1.
set spare_thresholds {R L}
set smallest_drives {
  {BUF* HB*}               BUFx2
  {TIEHI*}                 TIEHIx1
  {TIELO*}                 TIELOx1
  {SDF* DFF* DHL* DLL*}    SDFHx1
}

proc master_breach {master} {
  if {![regexp {^([^_]+)_ASAP7_75t_([A-Z]+)$} $master -> cell threshold]} {
    return "not an ASAP7 standard cell"
  }
  if {$threshold ni $::spare_thresholds} {
    set name [expr {$threshold eq "SL" ? "SLVT" : "threshold $threshold"}]
    return "on $name (spares are RVT or LVT)"
  }
  if {![regsub {x[0-9p]+f?$} $cell x1 smallest]} {
    return "of no drive strength"
  }
  foreach {patterns drive} $::smallest_drives {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        set smallest $drive
      }
    }
  }
  if {$cell ne $smallest} {
    return "not $smallest, the smallest drive allowed"
  }
  return ""
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc span {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [format "%.1f" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {master} {
  return [string match SDFH* $master]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# Items and their offenders
set items {census masters placement ties outputs clocks scan unplanned}
if {$bound ne ""} {
  lappend items bound
}
foreach item $items {
  set offenders($item) {}
}

proc offend {item message} {
  lappend ::offenders($item) $message
}

# -----------------------------------------------------------------------------
# Net tracing
# -----------------------------------------------------------------------------
# Backwards from a net through buffers and inverters to the first other
# driver. The result is {port NAME parity}, {pin ITERM parity} or
# {none MESSAGE parity}.
proc trace_source {net} {
  set parity 0
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list none "an unconnected input" $parity]
    }
    set sources {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources [list pin $iterm]
      }
    }
    if {[llength $sources] != 1} {
      return [list none "[llength $sources] drivers on [$net getName]" $parity]
    }
    lassign [lindex $sources 0] kind object
    if {$kind eq "port"} {
      return [list port $object $parity]
    }
    set inst   [$object getInst]
    set master [master_of $inst]
    if {[is_repeater $master]} {
      set inputs [signal_pins $inst INPUT]
      if {[regexp {^(INV|CKINV)} $master]} {
        set parity [expr {!$parity}]
      }
    } else {
      return [list pin $object $parity]
    }
    if {[llength $inputs] != 1} {
      return [list none "[$inst getName] with [llength $inputs] inputs" $parity]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none "a loop of buffers" $parity]
}

# Forwards from a net through buffers and inverters. The result is the list
# of chain ends (scan inputs of flops and output ports) and the list of every
# other load.
proc trace_loads {net} {
  set ends {}
  set others {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [master_of $inst]
      if {[is_repeater $master]} {
        set outputs [signal_pins $inst OUTPUT]
        set next [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
        if {$next eq "NULL"} {
          lappend others "[$inst getName] with an open output"
        } else {
          lappend pending $next
        }
      } elseif {[is_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [$inst getName]
      } else {
        lappend others [pin_name $iterm]
      }
    }
  }
  return [list $ends $others]
}

# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------
set planned {}
set total_cells 0
set total_area 0.0
array set master_total {}
foreach entry $recipe {
  lassign $entry role master
  set breach [master_breach $master]
  if {$breach ne ""} {
    offend masters "recipe $role names $master, $breach"
  }
}

dict for {cluster site} $sites {
  lassign $site site_x site_y domain region
  set tie_nets [dict create lo spare_${cluster}_low hi spare_${cluster}_high]
  set found {}
  foreach entry $recipe {
    lassign $entry role master tie
    set name spare_${cluster}_$role
    dict set planned $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend missing $cluster $role
      continue
    }
    lappend found [list $inst $role $master $tie]
  }
  dict set clusters $cluster $found

  foreach entry $found {
    lassign $entry inst role master tie
    set name [$inst getName]
    set actual [master_of $inst]
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    set total_area [expr {$total_area + $area}]
    incr total_cells
    incr master_total($actual)

    # Master and place
    if {$actual ne $master} {
      offend masters "$name is $actual, planned $master"
    }
    set breach [master_breach $actual]
    if {$breach ne ""} {
      offend masters "$name is $actual, $breach"
    }
    lassign [centre $inst] x y
    lassign [dict get $regions $region] x0 y0 x1 y1
    set offset [expr {max(abs($x - $site_x), abs($y - $site_y))}]
    dict set offsets $name $offset
    if {![$inst isFixed]} {
      offend placement "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      offend placement [format "%s at %.3f %.3f lies outside %s" $name $x $y $region]
    }
    if {$offset > $radius} {
      offend placement [format "%s at %.3f %.3f is %.2f um from the centre of %s" $name $x $y $offset $cluster]
    }

    # Tie cells drive their own net
    if {$tie eq "-"} {
      set own_net [dict get $tie_nets [expr {[string match TIEHI* $master] ? "hi" : "lo"}]]
      foreach iterm [signal_pins $inst OUTPUT] {
        if {[net_name [$iterm getNet]] ne $own_net} {
          offend ties "[pin_name $iterm] drives [net_name [$iterm getNet]], not $own_net"
        }
      }
      continue
    }

    # Gate inputs on the tie, outputs open
    set tie_net [dict get $tie_nets $tie]
    if {![is_flop $actual]} {
      foreach iterm [signal_pins $inst INPUT] {
        if {[net_name [$iterm getNet]] ne $tie_net} {
          offend ties "[pin_name $iterm] is on [net_name [$iterm getNet]], not $tie_net"
        }
      }
      foreach iterm [signal_pins $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          offend outputs "[pin_name $iterm] drives [[$iterm getNet] getName]"
        }
      }
      continue
    }

    # Flops: data tied, clock on the domain's tree, scan in a chain
    set data [[$inst findITerm D] getNet]
    if {[net_name $data] ne $tie_net} {
      offend ties "$name D is on [net_name $data], not $tie_net"
    }
    # The trace stops at a clock gate. A spare flop behind one is clocked
    # only in the cycles that its gate opens, so a fix on it would not see
    # every cycle.
    lassign [trace_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind eq "pin" && [string match ICG* [master_of [$source getInst]]]} {
      offend clocks "$name CLK is behind clock gate [[$source getInst] getName], not on the $domain tree"
    } elseif {$kind ne "port" || $source ne $domain} {
      offend clocks "$name CLK traces to [expr {$kind eq "pin" ? [pin_name $source] : $source}], not $domain"
    }
    set enable [trace_source [[$inst findITerm SE] getNet]]
    dict set spare_enables $name $enable
    lassign [trace_source [[$inst findITerm SI] getNet]] kind source
    set scan_from [expr {$kind eq "pin" ? [pin_name $source] : $source}]
    set link_in [expr {$kind eq "pin" ? [span $inst [$source getInst]] : ""}]
    if {$kind ne "pin" || [[$source getMTerm] getName] ne "QN" || ![is_flop [master_of [$source getInst]]]} {
      offend scan "$name SI traces to $scan_from, not a flop's QN"
    }
    set scan_out [[$inst findITerm QN] getNet]
    set link_out ""
    if {$scan_out eq "NULL"} {
      offend scan "$name QN is open"
      set scan_to "none"
    } else {
      lassign [trace_loads $scan_out] ends others
      set scan_to [join $ends ", "]
      if {[llength $ends] == 1 && [$block findInst [lindex $ends 0]] ne "NULL"} {
        set link_out [span $inst [$block findInst [lindex $ends 0]]]
      }
      if {[llength $ends] != 1} {
        offend scan "$name QN reaches [llength $ends] chain inputs"
      }
      foreach other $others {
        offend scan "$name QN also drives $other"
      }
    }
    dict set flops $name [list $cluster [net_name [[$inst findITerm CLK] getNet]] $scan_from $link_in $scan_to $link_out]
  }
}

if {$total_cells == 0} {
  spares_failed "no planned spare cell found in $def_file"
}
if {[info exists missing]} {
  dict for {cluster roles} $missing {
    set count [llength $roles]
    if {$count == [llength $recipe]} {
      offend census "cluster $cluster has none of its $count cells"
    } else {
      offend census "cluster $cluster lacks [join [lmap role $roles {set role spare_${cluster}_$role}] {, }]"
    }
  }
}

# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------
# A tie net holds its tie cell and the inputs of its own cluster, and nothing
# else.
dict for {cluster found} $clusters {
  foreach name [list spare_${cluster}_low spare_${cluster}_high] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {[llength $found] > 0} {
        offend ties "$name is missing"
      }
      continue
    }
    foreach bterm [$net getBTerms] {
      offend ties "$name reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]
          || ![dict exists $planned [[$iterm getInst] getName]]} {
        offend ties "$name reaches [pin_name $iterm]"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan enables
# -----------------------------------------------------------------------------
# A spare flop's enable must come from the same port, through the same number
# of inverters, as the enable of some flop of the design.
set design_enables {}
foreach inst [$block getInsts] {
  if {[is_flop [master_of $inst]] && ![string match spare_* [$inst getName]]} {
    lassign [trace_source [[$inst findITerm SE] getNet]] kind source parity
    if {$kind eq "port"} {
      dict set design_enables "$source $parity" 1
    }
  }
}
if {[info exists spare_enables]} {
  dict for {name enable} $spare_enables {
    lassign $enable kind source parity
    if {$kind ne "port" || ![dict exists $design_enables "$source $parity"]} {
      offend scan "$name SE traces to [expr {$kind eq "pin" ? [pin_name $source] : $source}], not a design flop's scan enable"
    } else {
      dict set enable_ports $source 1
    }
  }
}

# -----------------------------------------------------------------------------
# Unplanned spares
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    offend unplanned "[$inst getName] ([master_of $inst]) is not in the plan"
  }
}

# -----------------------------------------------------------------------------
# Distance bound
# -----------------------------------------------------------------------------
# The band is the logic above every region, and the column is the region of
# the update loop. Registers in the stripes between macros are not held to
# the bound.
set bound_regions {column}
if {$bound ne ""} {
  set band_floor [tcl::mathfunc::max {*}[lmap box [dict values $regions] {lindex $box 3}]]
  set spare_flops {}
  if {[info exists flops]} {
    foreach name [dict keys $flops] {
      lappend spare_flops [list $name {*}[centre [$block findInst $name]]]
    }
  }
  set registers 0
  set worst {}
  set beyond {}
  foreach inst [$block getInsts] {
    if {![is_flop [master_of $inst]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set held [expr {$y > $band_floor}]
    foreach region $bound_regions {
      if {[dict exists $regions $region]} {
        lassign [dict get $regions $region] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set held 1
        }
      }
    }
    if {!$held} {
      continue
    }
    incr registers
    set nearest {}
    foreach flop $spare_flops {
      lassign $flop name flop_x flop_y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $name $distance]
      }
    }
    if {$nearest eq ""} {
      break
    }
    if {$worst eq "" || [lindex $nearest 1] > [lindex $worst 2]} {
      set worst [list [$inst getName] {*}$nearest]
    }
    if {[lindex $nearest 1] > $bound} {
      lappend beyond [list [$inst getName] {*}$nearest]
    }
  }
  foreach entry [lsort -real -decreasing -index 2 $beyond] {
    lassign $entry name flop distance
    offend bound [format "%s is %.2f um from %s" $name $distance $flop]
  }
  if {[llength $spare_flops] == 0} {
    offend bound "no spare flop to measure from"
  } elseif {$registers == 0} {
    offend bound "no register in the band or the column"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Spare clusters of $level ($def_file)"
puts $stream ""
puts $stream [format "%-8s %-12s %-9s %17s %6s %9s %8s  %s" \
  cluster region domain "site x, y (um)" cells "area um2" "offset" "placed box (um)"]
dict for {cluster found} $clusters {
  lassign [dict get $sites $cluster] site_x site_y domain region
  set area 0.0
  set offset 0.0
  set box {}
  array unset counts
  foreach entry $found {
    set inst [lindex $entry 0]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set offset [expr {max($offset, [dict get $offsets [$inst getName]])}]
    set edges [$inst getBBox]
    set edges [list [um [$edges xMin]] [um [$edges yMin]] [um [$edges xMax]] [um [$edges yMax]]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
    incr counts([$master getName])
  }
  set placed [expr {$box eq "" ? "none" : [format "%.3f %.3f %.3f %.3f" {*}$box]}]
  puts $stream [format "%-8s %-12s %-9s %8.2f %8.2f %6d %9.3f %8.2f  %s" \
    $cluster $region $domain $site_x $site_y [llength $found] $area $offset $placed]
  set listed {}
  foreach master [lsort [array names counts]] {
    lappend listed "$master $counts($master)"
  }
  puts $stream "         masters: [join $listed {, }]"
}

puts $stream ""
puts $stream [format "%-24s %6s" master cells]
foreach master [lsort [array names master_total]] {
  puts $stream [format "%-24s %6d" $master $master_total($master)]
}
puts $stream [format "%-24s %6d  %.3f um2" total $total_cells $total_area]

puts $stream ""
puts $stream "Scan links are measured in um between cell centres (Manhattan)."
puts $stream [format "%-16s %-24s %-46s %7s  %-38s %7s" flop "clock net" "scan in from" "um" "scan out to" "um"]
if {[info exists flops]} {
  dict for {name flop} $flops {
    lassign $flop cluster clock scan_from link_in scan_to link_out
    puts $stream [format "%-16s %-24s %-46s %7s  %-38s %7s" $name $clock $scan_from $link_in $scan_to $link_out]
  }
}

if {$bound ne "" && $worst ne ""} {
  puts $stream ""
  puts $stream [format "Distance bound %.1f um over %d band and column registers: worst %s, %.2f um from %s" \
    $bound $registers [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
}

puts $stream ""
foreach item $items {
  foreach message $offenders($item) {
    puts $stream "$item: $message"
  }
}
close $stream

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------
set flop_count [expr {[info exists flops] ? [dict size $flops] : 0}]
set planned_cells [expr {[dict size $sites] * [llength $recipe]}]
set enable_names [expr {[info exists enable_ports] ? [join [dict keys $enable_ports] {, }] : "none"}]
set summary(census)    [format "%d clusters, %d of %d cells, %.3f um2" [dict size $sites] $total_cells $planned_cells $total_area]
set summary(masters)   "every cell on its planned master, RVT or LVT at the smallest drive"
set summary(placement) [format "every cell fixed in its region, at most %.2f um from its site (radius %.1f um)" \
  [tcl::mathfunc::max 0 {*}[dict values $offsets]] $radius]
set summary(ties)      "every input on its own cluster's tie, tie nets reach their own cluster only"
set summary(outputs)   "every gate output open"
set summary(clocks)    "$flop_count flops on their domain's clock tree"
set summary(scan)      "$flop_count flops stitched, enable from $enable_names"
set summary(unplanned) "no other spare_* instance"
if {$bound ne ""} {
  set summary(bound) [expr {$worst eq "" ? "no register measured" : [format "worst %s, %.2f um from %s (bound %.1f um, %d registers)" \
    [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] $bound $registers]}]
}

set failed 0
foreach item $items {
  set count [llength $offenders($item)]
  if {$count == 0} {
    puts [format "SPARES PASS %s %-9s %s" $level $item $summary($item)]
    continue
  }
  incr failed
  set shown [lrange $offenders($item) 0 2]
  set more [expr {$count > 3 ? ", and [expr {$count - 3}] more" : ""}]
  puts [format "SPARES FAIL %s %-9s %d: %s%s" $level $item $count [join $shown {; }] $more]
}

if {$failed > 0} {
  puts "SPARES FAIL $level: $failed of [llength $items] items, report $report_file"
  exit 1
}
puts "SPARES PASS $level: [llength $items] items, report $report_file"
exit 0
