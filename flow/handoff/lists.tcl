# =============================================================================
# lists.tcl: spare list and scan DEF of one routed level
# =============================================================================

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source [file join [file dirname [info script]] scan_chains.tcl]

proc lists_failed {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

read_db $::env(LEVEL_DB)
set block  [ord::get_db_block]
set design [$block getName]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# At the top each partition chain is one element, whose length is read from
# the partition's scan DEF.
set partition  ""
set partitions {}
if {[info exists ::env(PARTITION_SCAN_DEF)] && $::env(PARTITION_SCAN_DEF) ne ""} {
  if {[catch {read_scan_def $::env(PARTITION_SCAN_DEF)} result]} {
    lists_failed $result
  }
  lassign $result partition partition_chains
  foreach chain $partition_chains {
    dict set partitions [dict get $chain start] [list [dict get $chain stop] [chain_length $chain]]
  }
}
if {[catch {trace_scan_chains $partition $partitions} chains]} {
  lists_failed "$design: $chains"
}

set scan_def $out_dir/$design.scan.def
write_scan_def $scan_def $design $chains
foreach chain $chains {
  puts [format "Scan %s: %s to %s, %d flops in %d elements" [dict get $chain name] [dict get $chain start] \
          [dict get $chain stop] [chain_length $chain] [llength [dict get $chain elements]]]
}

# -----------------------------------------------------------------------------
# Chain neighbours
# -----------------------------------------------------------------------------
# A partition stands as its pin, and the ends of a chain as its ports.
set neighbours {}
foreach chain $chains {
  set elements [dict get $chain elements]
  set last [expr {[llength $elements] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $elements $index] name
    if {$index == 0} {
      set from [dict get $chain start]
    } else {
      lassign [lindex $elements $index-1] previous in out bits
      set from [expr {$in eq "SI" ? $previous : "$previous/$out"}]
    }
    if {$index == $last} {
      set to [dict get $chain stop]
    } else {
      lassign [lindex $elements $index+1] following in out bits
      set to [expr {$in eq "SI" ? $following : "$following/$in"}]
    }
    dict set neighbours $name [list $from $to]
  }
}

# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------
# The clock of a flop is the port at the root of its tree, through buffers,
# inverters and clock gates.
proc clock_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set source [$inst findITerm CLK]
        } else {
          set source [scan_repeater $inst]
        }
      }
    }
    if {$source eq "" || [$source getNet] eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Orientations as the DEF names them. Cells in rows are never rotated.
set orients {R0 N R180 S MY FN MX FS}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  lists_failed "$design has no spare cells"
}

set spare_list $out_dir/$design.spares.txt
set stream [open $spare_list w]
puts $stream "# $design spare cells as routed, from $::env(LEVEL_DB)"
puts $stream "# Names as in the DEF, places as the cell's origin there in um, inputs as pins on each net"
puts $stream [format "%-18s %-22s %9s %8s %-6s %-8s %-30s %-18s %s" \
                instance master x y orient domain inputs output "chain_from chain_to"]
foreach entry [lsort -dictionary -index 0 $spares] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced] || ![dict exists $orients [$inst getOrient]]} {
    lists_failed "spare $name is not placed in a row"
  }
  lassign [$inst getLocation] x y
  set domain "-"
  set scan   "- -"
  set pins   {}
  set output "-"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      set output [expr {$pin eq "QN" ? "-" : $net_name}]
      continue
    }
    if {$pin eq "CLK"} {
      set domain [clock_port $net]
      if {$domain eq ""} {
        lists_failed "the clock of spare $name does not reach a clock port"
      }
      continue
    }
    if {$pin in {SI SE}} {
      continue
    }
    dict lappend pins $net_name $pin
  }
  if {[[$inst getMaster] isSequential]} {
    if {![dict exists $neighbours $name]} {
      lists_failed "spare flop $name lies on no scan chain"
    }
    set scan [join [dict get $neighbours $name] " "]
  }
  set inputs [join [lmap {net_name pin_names} $pins {string cat [join $pin_names ,] = $net_name}] " "]
  if {$inputs eq ""} {
    set inputs "-"
  }
  puts $stream [format "%-18s %-22s %9.3f %8.3f %-6s %-8s %-30s %-18s %s" $name $master \
                  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $orients [$inst getOrient]] \
                  $domain $inputs $output $scan]
}
close $stream
puts "Spare list: [llength $spares] cells in $spare_list"
puts "Scan DEF: [llength $chains] chains in $scan_def"
