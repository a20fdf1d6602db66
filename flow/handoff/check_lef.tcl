#!/usr/bin/env tclsh
# =============================================================================
# check_lef.tcl: pins, supplies and obstructions of the top's abstract
# =============================================================================

if {$argc != 2} {
  puts stderr "usage: check_lef.tcl ABSTRACT.lef NETLIST.v"
  exit 2
}
lassign $argv lef netlist

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# -----------------------------------------------------------------------------
# Ports of the top
# -----------------------------------------------------------------------------
set netlist_text [read_text $netlist]
set start [string first "module ruston_slc (" $netlist_text]
set end   [string first "\nendmodule" $netlist_text $start]
if {$start < 0 || $end < 0} {
  puts "LEF FAIL $netlist: no module ruston_slc"
  exit 1
}
set module_text [string range $netlist_text $start $end]
set ports {}
foreach line [split $module_text \n] {
  if {[string match "*(*" $line] && ![string match "module *" $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
if {[llength $ports] == 0} {
  puts "LEF FAIL $netlist: ruston_slc has no ports"
  exit 1
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set lef_text [read_text $lef]
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef_text -> width height]} {
  puts "LEF FAIL $lef: no SIZE"
  exit 1
}
set pins {}
set pin ""
foreach line [split $lef_text \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin ""
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  } elseif {$pin ne ""} {
    dict append pins $pin "$line\n"
  }
}

# Every signal port stands on the edge of its interface.
set edges {eq_ west dec_ east rpt_ east axi_ north clk_ north rst_ north scan_ south}
set faults 0
proc fault {message} {
  puts "LEF FAIL $message"
  incr ::faults
}

foreach port $ports {
  if {![dict exists $pins $port]} {
    fault "$lef: no pin $port"
    continue
  }
  set side ""
  dict for {prefix edge} $edges {
    if {[string match $prefix* $port]} {
      set side $edge
    }
  }
  if {$side eq ""} {
    fault "$lef: no edge known for $port"
    continue
  }
  set rects [regexp -all -inline {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} [dict get $pins $port]]
  if {[llength $rects] == 0} {
    fault "$lef: pin $port has no shape"
  }
  foreach {match x0 y0 x1 y1} $rects {
    set touches [dict create west [expr {abs($x0) < 0.001}] east [expr {abs($x1 - $width) < 0.001}] \
                             south [expr {abs($y0) < 0.001}] north [expr {abs($y1 - $height) < 0.001}]]
    if {![dict get $touches $side]} {
      fault "$lef: pin $port at $x0 $y0 $x1 $y1 is off the $side edge"
    }
  }
}

# The supplies land on M9, which carries nothing else.
foreach supply {VDD VSS} {
  if {![dict exists $pins $supply] || ![regexp {LAYER M9 ;\s+RECT} [dict get $pins $supply]]} {
    fault "$lef: no $supply pin on M9"
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstructions]} {
  fault "$lef: no obstructions"
  set obstructions ""
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![regexp "LAYER $layer ;\\s+RECT\\s+0 0 $width $height ;" $obstructions]} {
    fault "$lef: $layer is not blocked over the outline"
  }
}
if {[regexp {LAYER M9 ;} $obstructions]} {
  fault "$lef: M9 is blocked over the supply pins"
}

if {$faults > 0} {
  puts "LEF FAIL $lef: $faults faults"
  exit 1
}
puts "LEF PASS $lef: [llength $ports] signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked"
