#!/usr/bin/env tclsh
# =============================================================================
# check_slvt_share.tcl: SLVT share of the standard cells in a DEF
# =============================================================================

set limit 35.0

if {[llength $argv] == 0} {
  puts stderr "usage: check_slvt_share.tcl DEF..."
  exit 2
}

set status 0
foreach file $argv {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "SLVT FAIL $file is missing or empty"
    set status 1
    continue
  }

  # Components by threshold flavour
  # Taps, fillers and decaps carry no logic and are left out, as are macros
  # and partitions, which have no flavour suffix.
  array unset count
  foreach flavour {R L SL} {
    set count($flavour) 0
  }
  set design ""
  set in_components 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*DESIGN\s+(\S+)} $line -> name]} {
      set design $name
    } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      }
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr count($flavour)
      }
    }
  }
  close $stream

  set total [expr {$count(R) + $count(L) + $count(SL)}]
  if {$total == 0} {
    puts "SLVT FAIL $file has no standard cells in its COMPONENTS section"
    set status 1
    continue
  }
  set share [expr {100.0 * $count(SL) / $total}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "SLVT %s %-12s %6d SLVT of %6d cells, %5.1f%% (limit %.0f%%), RVT %d, LVT %d, %s" \
    $verdict $design $count(SL) $total $share $limit $count(R) $count(L) $file]
  if {$verdict eq "FAIL"} {
    set status 1
  }
}
exit $status
