#!/usr/bin/env tclsh
# =============================================================================
# check_channels.tcl: channel widths between the top's partitions
# =============================================================================

set limit 10.0

if {[llength $argv] < 2} {
  puts stderr "usage: check_channels.tcl TOP_DEF PARTITION_LEF..."
  exit 2
}
set def_file [lindex $argv 0]
foreach file $argv {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "CHANNEL FAIL $file is missing or empty"
    exit 1
  }
}

# Partition sizes
# Every block macro of the given LEFs counts as a partition.
foreach file [lrange $argv 1 end] {
  set stream [open $file]
  set macro ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set class ""
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+(\S+)} $line -> class]} {
    } elseif {$macro ne "" && $class eq "BLOCK" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size($macro) [list $width $height]
    }
  }
  close $stream
}
if {[array size size] == 0} {
  puts "CHANNEL FAIL no block macro in [lrange $argv 1 end]"
  exit 1
}

# Partition outlines
set units 0
set boxes {}
set stream [open $def_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
    continue
  }
  if {![info exists size($master)]} {
    continue
  }
  lassign $size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x0 [expr {double($x) / $units}]
  set y0 [expr {double($y) / $units}]
  lappend boxes [list $name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
close $stream
if {$units == 0 || [llength $boxes] < 2} {
  puts "CHANNEL FAIL $def_file has [llength $boxes] placed partitions"
  exit 1
}

# Nearest neighbour to the east and to the north
# A channel is the gap to the nearest partition that overlaps in the other
# direction. A negative gap is an overlap.
set faults 0
set channels 0
set widest 0.0
foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  foreach direction {east north} {
    set nearest ""
    set gap inf
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} {
        continue
      }
      if {$direction eq "east"} {
        set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]
        set distance [expr {$ox0 - $x1}]
        set ahead [expr {$ox0 > $x0}]
      } else {
        set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]
        set distance [expr {$oy0 - $y1}]
        set ahead [expr {$oy0 > $y0}]
      }
      if {$overlap > 0 && $ahead && $distance < $gap} {
        set gap $distance
        set nearest $other_name
      }
    }
    if {$nearest eq ""} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    if {$gap > $limit || $gap < 0} {
      set verdict FAIL
      incr faults
    } else {
      set verdict ok
    }
    puts [format "CHANNEL %-4s %-8s to %-8s %-5s %7.3f um" $verdict $name $nearest $direction $gap]
  }
}

if {$faults > 0} {
  puts [format "CHANNEL FAIL %d of %d channels wider than %.1f um or overlapping, widest %.3f um" $faults $channels $limit $widest]
  exit 1
}
puts [format "CHANNEL PASS %d channels between %d partitions, widest %.3f um (limit %.1f um)" $channels [llength $boxes] $widest $limit]
