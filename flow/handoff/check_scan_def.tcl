#!/usr/bin/env tclsh
# =============================================================================
# check_scan_def.tcl: scan DEF against the netlist and its shift test
# =============================================================================

if {$argc < 4} {
  puts stderr "usage: check_scan_def.tcl TOP SCAN.def SHIFT_LOG NETLIST..."
  exit 2
}
lassign $argv top scan_def shift_log
set netlists [lrange $argv 3 end]
source [file join [file dirname [info script]] scan_chains.tcl]

proc check_failed {message} {
  puts "SCANDEF FAIL $::top: $message"
  exit 1
}

# Names are compared without the DEF's and Verilog's escapes.
proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Each module keeps its port ranges and, for every net, the pins that drive
# it: buffer and inverter outputs, scan flop outputs, input ports,
# assignments, outputs of the modules below and every other cell output, so
# that a chain through logic shows.
set output_pins {Y QN Q CON SN GCLK H L}

proc expression_nets {expression} {
  set expression [string trim $expression]
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    return [lmap part [split $inner ,] {plain $part}]
  }
  return [list [plain $expression]]
}

set modules {}
foreach file $netlists {
  if {![file isfile $file] || [file size $file] == 0} {
    check_failed "$file is missing or empty"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {//[^\n]*} $text "" text
  regsub -all {\mendmodule\M} $text ";endmodule;" text

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*\(} $statement -> module]} {
      dict set modules $module [dict create ports {} drivers {} sinks {} children {}]
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {$module eq ""} {
      check_failed "$file: statement outside a module: [string range $statement 0 60]"
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> direction high low names]} {
      foreach name [split $names ,] {
        set name [plain $name]
        if {$high eq ""} {
          dict set modules $module ports $name [list $direction "" ""]
        } else {
          dict set modules $module ports $name [list $direction $high $low]
        }
      }
      continue
    }
    if {[regexp {^(wire|supply0|supply1)\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target value]} {
      dict set modules $module drivers [plain $target] [list [list assign [plain $value]]]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} {
      check_failed "$file: cannot read: [string range $statement 0 60]"
    }
    set instance [plain $instance]
    set pins {}
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]*)\s*\)} $body] {
      dict set pins $pin $expression
    }
    lappend instances($module) $instance [list $master $pins]
  }
}
if {![dict exists $modules $top]} {
  check_failed "no module $top in the netlists"
}

# Drivers and scan inputs of every module, once all modules are known
dict for {module content} $modules {
  set drivers [dict get $content drivers]
  set sinks {}
  set children {}
  set masters {}
  if {[info exists instances($module)]} {
    foreach {instance cell} $instances($module) {
      lassign $cell master pins
      if {[dict exists $modules $master]} {
        dict lappend children $master $instance
        dict set masters $instance $master
        set child_ports [dict get $modules $master ports]
        dict for {pin expression} $pins {
          if {![dict exists $child_ports $pin]} {
            check_failed "$instance ($master) has no port $pin"
          }
          lassign [dict get $child_ports $pin] direction high low
          set nets [expression_nets $expression]
          # A concatenation lists the bits from the left index of the range.
          set bits [list $pin]
          if {$high ne ""} {
            set step [expr {$high > $low ? -1 : 1}]
            set bits {}
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
              lappend bits "$pin\[$bit\]"
            }
          }
          if {[llength $nets] != [llength $bits]} {
            check_failed "$instance.$pin: [llength $nets] nets for [llength $bits] bits"
          }
          foreach net $nets bit $bits {
            if {$direction eq "output"} {
              dict lappend drivers $net [list pin $instance $bit]
            } elseif {[string match {scan_in\[*\]} $bit]} {
              lappend sinks [list pin $instance $bit] $net
            }
          }
        }
        continue
      }
      set is_flop [string match SDFH*_ASAP7_75t_* $master]
      if {$is_flop} {
        if {![dict exists $pins SI]} {
          check_failed "scan flop $instance has no SI"
        }
        lappend sinks [list flop $instance] [plain [dict get $pins SI]]
      }
      dict for {pin expression} $pins {
        if {$pin ni $::output_pins || $expression eq ""} {
          continue
        }
        set net [plain $expression]
        if {$is_flop && $pin eq "QN"} {
          dict lappend drivers $net [list flop $instance]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "Y"} {
          set input [expr {[dict exists $pins A] ? [plain [dict get $pins A]] : ""}]
          dict lappend drivers $net [list repeater $instance $input [regexp {^(INV|CKINV)} $master]]
        } else {
          dict lappend drivers $net [list cell $instance $master]
        }
      }
    }
  }
  dict for {port range} [dict get $content ports] {
    lassign $range direction high low
    set bits [list $port]
    if {$high ne ""} {
      set bits {}
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bits "$port\[$bit\]"
      }
    }
    foreach bit $bits {
      if {$direction eq "input"} {
        dict lappend drivers $bit [list port $bit]
      } elseif {[string match {scan_out\[*\]} $bit]} {
        lappend sinks [list port $bit] $bit
      }
    }
  }
  dict set modules $module drivers  $drivers
  dict set modules $module sinks    $sinks
  dict set modules $module children $children
  dict set modules $module masters  $masters
}

# -----------------------------------------------------------------------------
# Chains of the netlist
# -----------------------------------------------------------------------------
# Each chain holds its elements as in the scan DEF, and its inversion: a
# scan flop inverts, and so does every inverter on the way.
proc netlist_source {module net} {
  set drivers [dict get $::modules $module drivers]
  set inversions 0
  for {set hops 0} {$hops < 64} {incr hops} {
    if {![dict exists $drivers $net] || [llength [dict get $drivers $net]] != 1} {
      check_failed "$module: scan net $net has [expr {[dict exists $drivers $net] ? [llength [dict get $drivers $net]] : 0}] drivers"
    }
    set driver [lindex [dict get $drivers $net] 0]
    switch -- [lindex $driver 0] {
      port - flop - pin {
        return [list $driver $inversions]
      }
      assign {
        set net [lindex $driver 1]
      }
      repeater {
        lassign $driver kind instance input inverting
        incr inversions $inverting
        set net $input
      }
      default {
        check_failed "$module: scan net $net is driven by [lindex $driver 1] ([lindex $driver 2]), no buffer or inverter"
      }
    }
  }
  check_failed "$module: the scan path into $net passes more than 64 buffers"
}

proc netlist_chains {module} {
  if {[info exists ::traced($module)]} {
    return $::traced($module)
  }
  set content [dict get $::modules $module]

  # Chains of the partitions below, by scan_in pin
  set below {}
  dict for {child instances} [dict get $content children] {
    foreach chain [netlist_chains $child] {
      dict set below $child [dict get $chain start] \
        [list [dict get $chain stop] [chain_length $chain] [dict get $chain inversions]]
    }
  }

  set next {}
  foreach {sink net} [dict get $content sinks] {
    lassign [netlist_source $module $net] source inversions
    if {[dict exists $next $source]} {
      check_failed "$module: [join [lrange $source 1 end] /] shifts into two scan inputs"
    }
    dict set next $source [list $sink $inversions]
  }

  set chains {}
  set visited {}
  set starts {}
  dict for {port range} [dict get $content ports] {
    lassign $range direction high low
    if {$direction ne "input" || $port ne "scan_in"} {
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend starts "scan_in\[$bit\]"
    }
  }
  foreach start $starts {
    regexp {\[(\d+)\]} $start -> index
    set chain [dict create name chain_$index start $start stop "" elements {} inversions 0]
    set source [list port $start]
    while {[dict get $chain stop] eq ""} {
      if {![dict exists $next $source]} {
        check_failed "$module: the chain from $start ends at [join [lrange $source 1 end] /]"
      }
      lassign [dict get $next $source] sink inversions
      dict incr chain inversions $inversions
      switch -- [lindex $sink 0] {
        flop {
          set name [lindex $sink 1]
          if {[dict exists $visited $name]} {
            check_failed "$module: the chain from $start meets $name a second time"
          }
          dict set visited $name 1
          dict lappend chain elements [list $name SI QN 1]
          dict incr chain inversions
          set source [list flop $name]
        }
        pin {
          lassign $sink kind instance in_pin
          set master [dict get $content masters $instance]
          if {![dict exists $below $master $in_pin]} {
            check_failed "$module: $instance/$in_pin starts no chain of $master"
          }
          lassign [dict get $below $master $in_pin] out_pin length inverting
          dict set visited $instance/$in_pin 1
          dict lappend chain elements [list $instance $in_pin $out_pin $length]
          dict incr chain inversions $inverting
          set source [list pin $instance $out_pin]
        }
        port {
          dict set chain stop [lindex $sink 1]
        }
      }
    }
    lappend chains $chain
  }

  foreach {sink net} [dict get $content sinks] {
    set name [join [lrange $sink 1 end] /]
    if {[lindex $sink 0] ne "port" && ![dict exists $visited $name]} {
      check_failed "$module: $name lies on no chain"
    }
  }
  set ::traced($module) $chains
  return $chains
}

set netlist_chains [netlist_chains $top]
if {[llength $netlist_chains] == 0} {
  check_failed "$top has no scan_in ports"
}

# -----------------------------------------------------------------------------
# Scan DEF against the netlist
# -----------------------------------------------------------------------------
if {[catch {read_scan_def $scan_def} result]} {
  check_failed $result
}
lassign $result design def_chains
if {$design ne $top} {
  check_failed "$scan_def describes $design"
}
set def_by_start {}
foreach chain $def_chains {
  dict set def_by_start [dict get $chain start] $chain
}
if {[llength $def_chains] != [llength $netlist_chains] || [dict size $def_by_start] != [llength $def_chains]} {
  check_failed "$scan_def holds [llength $def_chains] chains, the netlist [llength $netlist_chains]"
}

proc element_text {element} {
  if {[llength $element] == 0} {
    return "missing"
  }
  lassign $element name in out bits
  return "[plain $name] ($in to $out[expr {$bits == 1 ? {} : ", $bits flops"}])"
}

set faults 0
proc fault {message} {
  puts "SCANDEF FAIL $::top: $message"
  incr ::faults
}

foreach chain $netlist_chains {
  set start [dict get $chain start]
  if {![dict exists $def_by_start $start]} {
    fault "no chain starts at $start in $scan_def"
    continue
  }
  set def_chain [dict get $def_by_start $start]
  set name [dict get $def_chain name]
  if {[dict get $def_chain stop] ne [dict get $chain stop]} {
    fault "$name stops at [dict get $def_chain stop], the netlist's at [dict get $chain stop]"
  }
  set def_elements [dict get $def_chain elements]
  set elements [dict get $chain elements]
  for {set index 0} {$index < max([llength $def_elements], [llength $elements])} {incr index} {
    set def_element [lindex $def_elements $index]
    set element [lindex $elements $index]
    if {[plain [lindex $def_element 0]] ne [lindex $element 0] || [lrange $def_element 1 3] ne [lrange $element 1 3]} {
      fault "$name element [expr {$index + 1}] is [element_text $def_element] in the scan DEF\
             and [element_text $element] in the netlist"
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Lengths and inversion against the shift test
# -----------------------------------------------------------------------------
if {![file isfile $shift_log]} {
  check_failed "no shift test log $shift_log"
}
set shifted {}
set stream [open $shift_log]
while {[gets $stream line] >= 0} {
  if {[regexp {^SCAN chain (\d+): (\d+) flops, (inverting|not inverting)$} $line -> index length polarity]} {
    dict set shifted "scan_in\[$index\]" [list $length [expr {$polarity eq "inverting"}]]
  }
  if {[string match "SCAN FAIL*" $line]} {
    fault "the shift test failed: $line"
  }
}
close $stream

set total 0
foreach chain $netlist_chains {
  set start [dict get $chain start]
  if {![dict exists $def_by_start $start]} {
    continue
  }
  set name   [dict get [dict get $def_by_start $start] name]
  set length [chain_length [dict get $def_by_start $start]]
  set inverting [expr {[dict get $chain inversions] % 2}]
  if {![dict exists $shifted $start]} {
    fault "the shift test gives no length for the chain from $start"
    continue
  }
  lassign [dict get $shifted $start] shifted_length shifted_inverting
  if {$length != $shifted_length} {
    fault "$name holds $length flops in the scan DEF, the shift test shifts $shifted_length"
  }
  if {$inverting != $shifted_inverting} {
    fault "$name inverts [expr {$inverting ? {} : {not }}]in the netlist, the shift test finds it\
           [expr {$shifted_inverting ? {inverting} : {not inverting}}]"
  }
  incr total $length
  puts [format "SCANDEF %s %s: %s to %s, %d flops, %s" $top $name $start [dict get $chain stop] $length \
          [expr {$inverting ? "inverting" : "not inverting"}]]
}

if {$faults > 0} {
  puts "SCANDEF FAIL $top: $faults faults in $scan_def"
  exit 1
}
puts "SCANDEF PASS $top: [llength $netlist_chains] chains, $total flops in the netlist's order and the shift test's lengths"
