#!/usr/bin/env tclsh
# =============================================================================
# check_sdc.tcl: standalone constraints against the budgets they resolve
# =============================================================================

if {$argc != 3} {
  puts stderr "usage: check_sdc.tcl STANDALONE.sdc ORIGINAL_PORTS STANDALONE_PORTS"
  exit 2
}
lassign $argv sdc original_file standalone_file

# An input must keep its slack. An output may lose at most the spread between
# early and late arrival at the reference register, because a plain number
# gets none of the clock reconvergence credit that the timer gives between
# the launching register and the reference.
set spread 0.0
set stream [open $sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {^#\s+\w+\s+\S+\s+early\s+([-0-9.]+) ps, late\s+([-0-9.]+) ps} $line -> early late]} {
    set spread [expr {max($spread, $late - $early)}]
  }
}
close $stream
if {$spread <= 0.0} {
  puts "SDC FAIL $sdc: no reference register in its header"
  exit 1
}

proc read_slacks {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "SDC FAIL $file is missing or empty"
    exit 1
  }
  set table {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      puts "SDC FAIL $file: cannot read: $line"
      exit 1
    }
    lassign $line port direction kind figure slack
    dict set table $port,$kind [list $direction $slack]
  }
  close $stream
  return $table
}

set original   [read_slacks $original_file]
set standalone [read_slacks $standalone_file]

# Both tables hold the timer's figures unrounded, and two differences
# remain legitimate. The resolved file writes each delay and each reference
# arrival to 0.001 ps, which moves an input's slack by up to 0.0005 ps and an
# output's loss against the spread in the header by up to 0.0015 ps. The
# timer keeps times as 32-bit floats in seconds, whose step is about
# 0.001 ps at the 8 ns slacks of the shift mode.
set tolerance 0.003

set faults 0
set worst_input 0.0
set worst_loss 0.0
foreach key [lsort -dictionary [dict keys $original]] {
  if {![dict exists $standalone $key]} {
    puts "SDC FAIL $key has no figure with $sdc"
    incr faults
    continue
  }
  lassign [dict get $original $key] direction before
  set after [lindex [dict get $standalone $key] 1]
  if {$before eq "none" || $after eq "none"} {
    if {$before ne $after} {
      puts "SDC FAIL $key: slack $before with the budgets, $after with $sdc"
      incr faults
    }
    continue
  }
  set loss [expr {$before - $after}]
  if {$direction eq "in" && abs($loss) > $tolerance} {
    puts [format "SDC FAIL %s: slack %.4f ps with the budgets, %.4f ps with %s" $key $before $after $sdc]
    incr faults
  }
  if {$direction eq "out" && ($loss < -$tolerance || $loss > $spread + $tolerance)} {
    puts [format "SDC FAIL %s: slack %.4f ps with the budgets, %.4f ps with %s" $key $before $after $sdc]
    incr faults
  }
  if {$direction eq "in"} {
    set worst_input [expr {max($worst_input, abs($loss))}]
  } else {
    set worst_loss [expr {max($worst_loss, $loss)}]
  }
}
if {$faults > 0} {
  puts "SDC FAIL $sdc: $faults figures differ"
  exit 1
}
puts [format "SDC PASS %s: inputs within %.4f ps, outputs lose at most %.4f ps (spread %.3f ps, tolerance %.3f ps)" \
        $sdc $worst_input $worst_loss $spread $tolerance]
