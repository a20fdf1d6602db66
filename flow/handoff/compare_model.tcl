#!/usr/bin/env tclsh
# =============================================================================
# compare_model.tcl: Liberty model against the routed top, port by port
# =============================================================================

if {$argc != 4} {
  puts stderr "usage: compare_model.tcl CORNER TOP_PORTS MODEL_PORTS REPORT"
  exit 2
}
lassign $argv corner top_file model_file report_file

# -----------------------------------------------------------------------------
# Tolerance and known differences
# -----------------------------------------------------------------------------
# A figure may differ by 2 ps, or by 1% of the top's figure where that is
# more.
set tolerance_ps  2.0
set tolerance_pct 1.0

# The reset ports are bounded by a maximum delay that ignores clock latency
# (ruston_slc functional constraints, section Resets). Liberty has no such
# check, so the model gives them a setup arc against the clock pin, in which
# the clock tree's insertion delay counts. Their bound stays in the delivered
# SDC.
set explained {
  rst_core_n,setup {maximum delay without clock latency, modelled as setup against clk_core}
  rst_cfg_n,setup  {maximum delay without clock latency, modelled as setup against clk_cfg}
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
proc read_table {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "COMPARE FAIL $file is missing or empty"
    exit 1
  }
  set table {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      puts "COMPARE FAIL $file: cannot read: $line"
      exit 1
    }
    lassign $line port direction kind figure slack
    dict set table $port,$kind $figure
  }
  close $stream
  return $table
}

set top   [read_table $top_file]
set model [read_table $model_file]

# -----------------------------------------------------------------------------
# Port by port
# -----------------------------------------------------------------------------
set failures {}
set notes {}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $top] [dict keys $model]]]] {
  if {![dict exists $top $key] || ![dict exists $model $key]} {
    lappend failures "$key is in one table only"
    continue
  }
  set top_figure   [dict get $top $key]
  set model_figure [dict get $model $key]
  if {$top_figure eq "none" || $model_figure eq "none"} {
    if {$top_figure ne $model_figure} {
      lappend failures "$key: top $top_figure, model $model_figure"
    }
    continue
  }
  set difference [expr {$model_figure - $top_figure}]
  set limit [expr {max($tolerance_ps, abs($top_figure) * $tolerance_pct / 100.0)}]
  if {abs($difference) <= $limit} {
    continue
  }
  set line [format "%s: top %.2f ps, model %.2f ps, difference %+.2f ps" $key $top_figure $model_figure $difference]
  if {[dict exists $explained $key]} {
    lappend notes "$line ([dict get $explained $key])"
  } else {
    lappend failures $line
  }
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
# Setup, hold and the latest clock-to-output are the worst of the group, the
# earliest clock-to-output its least.
proc group_figure {table prefix kind} {
  set figure ""
  dict for {key value} $table {
    lassign [split $key ,] port key_kind
    if {$key_kind ne $kind || ![string match $prefix* $port] || $value eq "none"} {
      continue
    }
    if {$figure eq ""} {
      set figure $value
    } elseif {$kind eq "early"} {
      set figure [expr {min($figure, $value)}]
    } else {
      set figure [expr {max($figure, $value)}]
    }
  }
  return [expr {$figure eq "" ? ".." : [format %.1f $figure]}]
}

set report [open $report_file w]
puts $report "Port groups at $corner (ps): model / routed top"
puts $report [format "%-6s %-17s %-17s %-17s %-17s" group setup hold clk-to-out clk-to-out-min]
foreach prefix {eq_ dec_ rpt_ axi_ scan_ rst_} {
  set cells {}
  foreach kind {setup hold late early} {
    lappend cells "[group_figure $model $prefix $kind] / [group_figure $top $prefix $kind]"
  }
  puts $report [format "%-6s %-17s %-17s %-17s %-17s" $prefix {*}$cells]
}
foreach note $notes {
  puts $report "EXPLAINED $note"
}
foreach failure $failures {
  puts $report "DIFFERS $failure"
}
close $report
puts [string trimright [exec cat $report_file]]

if {[llength $failures] > 0} {
  puts "COMPARE FAIL $corner: [llength $failures] unexplained differences beyond $tolerance_ps ps or $tolerance_pct%"
  exit 1
}
puts "COMPARE PASS $corner: [dict size $top] figures within $tolerance_ps ps or $tolerance_pct%, [llength $notes] explained"
