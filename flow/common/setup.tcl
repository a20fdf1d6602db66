# ===========================================================================
# setup.tcl: libraries, threads and checks shared by layout stages
# ===========================================================================

set_thread_count $::env(NUM_CORES)

# With CORNERS set (slow fast, or one corner alone for a view), each corner
# reads its own list, named like SLOW_LIB_FILES. Without it the slow list
# LIB_FILES is read as the only corner.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------------------
# Design loading
# ---------------------------------------------------------------------------

proc load_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

proc load_stage {stage} {
  read_db $::env(RESULTS_DIR)/$stage.odb
}

proc load_constraints {} {
  checked_read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
}

proc stage_failed {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Constraint that matches nothing
# ---------------------------------------------------------------------------

# Object queries are traced while the SDC is read, so that a name that
# matches nothing stops the stage instead of leaving a warning.
proc note_empty_query {command code result operation} {
  if {$code == 0 && $result eq "" && [lsearch -exact $command -quiet] < 0} {
    lappend ::sdc_misses $command
  }
}

proc checked_read_sdc {file} {
  set queries {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    lappend queries ::sta::$query
  }
  set ::sdc_misses {}
  foreach query $queries {
    trace add execution $query leave note_empty_query
  }
  set failure [catch {read_sdc $file} message]
  foreach query $queries {
    trace remove execution $query leave note_empty_query
  }
  if {$failure} {
    stage_failed "SDC $file: $message"
  }
  foreach miss $::sdc_misses {
    puts "FLOW-FAIL SDC $file: $miss matches nothing"
  }
  if {[llength $::sdc_misses] > 0} {
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Unconstrained endpoint
# ---------------------------------------------------------------------------

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    stage_failed "$count unconstrained endpoints, listed in $report"
  }
}

# ---------------------------------------------------------------------------
# Macros and regions
# ---------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Gaps between macros along the macro edge: narrow ones are stripes, the
# wide one is the logic column. The band runs above the macro tops.
proc logic_regions {} {
  set core [[block] getCoreArea]
  set macros [lsort -command compare_left [macro_instances]]
  set macro_top [[[lindex $macros 0] getBBox] yMax]
  set regions [list band [list [$core xMin] $macro_top [$core xMax] [$core yMax]]]
  set stripe 0
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set gap_low [[$left getBBox] xMax]
    set gap_high [[$right getBBox] xMin]
    if {$gap_high <= $gap_low} {
      continue
    }
    if {$gap_high - $gap_low < [database_units 10.0]} {
      lappend regions stripe$stripe [list $gap_low [$core yMin] $gap_high $macro_top]
      incr stripe
    } else {
      lappend regions column [list $gap_low [$core yMin] $gap_high $macro_top]
    }
  }
  return $regions
}

proc compare_left {first second} {
  return [expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}]
}

proc is_fill {master} {
  return [string match -nocase *FILL* [$master getName]]
}

# Logic-area utilization counts cells and taps over the core less the
# macros. Sign-off's utilisation_pct counts macros as well.
proc report_utilization {file} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set regions [logic_regions]
  foreach {name box} $regions {
    set region_area($name) 0.0
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_fill $master]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region_area($name) [expr {$region_area($name) + $area}]
      }
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set stream [open $file w]
  puts $stream [format "%-24s %10.1f um2" core_area $core_area]
  puts $stream [format "%-24s %10.1f um2" macro_area $macro_area]
  puts $stream [format "%-24s %10.1f um2" cell_area $cell_area]
  puts $stream [format "%-24s %10.1f %%" logic_utilization [expr {100.0 * $cell_area / $free_area}]]
  puts $stream [format "%-24s %10.1f %%" utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    puts $stream [format "%-24s %10.1f %% of %.1f um2" "density_$name" [expr {100.0 * $region_area($name) / $area}] $area]
  }
  close $stream
  puts [exec cat $file]
}

proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [database_units 0.001]
  set macros [macro_instances]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "FLOW-FAIL macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-FAIL macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "FLOW-FAIL macro $name is off the manufacturing grid"
      incr faults
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      puts "FLOW-FAIL macro $name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FLOW-FAIL macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_failed "$faults macro faults"
  }
}

# Bus bits come back in index order, so that a bus keeps its order along
# an edge.
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list $name $index]
    }
    foreach entry [lsort -integer -index 1 $names] {
      lappend ports [lindex $entry 0]
    }
  }
  return $ports
}

# ---------------------------------------------------------------------------
# Unconnected supply
# ---------------------------------------------------------------------------

proc check_supplies {} {
  set open_supplies 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "FLOW-FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    stage_failed "$open_supplies supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_failed "grid of $net: $message"
    }
  }
}

# ---------------------------------------------------------------------------
# Clock network slew
# ---------------------------------------------------------------------------

# Every input pin of the clock network (tree buffers, gates and the clock
# pins of registers and macros) is read from each clock port down. With
# several corners loaded the slew is the worst of them.
proc clock_network_pins {} {
  set found {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending $source
    }
  }
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      lappend found $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc report_clock_slew {file limit} {
  set worst 0.0
  set worst_pin ""
  set over {}
  set pins [clock_network_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set stream [open $file w]
  puts $stream [format "%-24s %d" clock_network_pins [llength $pins]]
  puts $stream [format "%-24s %.1f ps at %s" worst_slew $worst $worst_pin]
  puts $stream [format "%-24s %d over %.1f ps" over_limit [llength $over] $limit]
  foreach entry [lsort -real -decreasing -index 0 $over] {
    puts $stream [format "  %6.1f  %s" {*}$entry]
  }
  close $stream
  return [llength $over]
}
