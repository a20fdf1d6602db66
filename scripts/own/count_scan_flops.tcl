#!/usr/bin/env tclsh
# =============================================================================
# count_scan_flops.tcl: scan flops under a top module of netlists
# =============================================================================

if {[llength $argv] < 2} {
  puts stderr "usage: count_scan_flops.tcl TOP NETLIST..."
  exit 2
}
set top [lindex $argv 0]

# Scan flops and sub-module instances of every module
foreach file [lrange $argv 1 end] {
  set stream [open $file]
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
      set flops($module) 0
      set children($module) {}
    } elseif {$module ne "" && [regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name]} {
      if {[string match SDFH*_ASAP7_75t_* $master]} {
        incr flops($module)
      } elseif {![string match *_ASAP7_75t_* $master]} {
        lappend children($module) $master
      }
    }
  }
  close $stream
}

proc flops_under {module} {
  if {![info exists ::flops($module)]} {
    return 0
  }
  set count $::flops($module)
  foreach child $::children($module) {
    incr count [flops_under $child]
  }
  return $count
}

if {![info exists flops($top)]} {
  puts stderr "count_scan_flops: no module $top in the netlists"
  exit 1
}
puts [flops_under $top]
