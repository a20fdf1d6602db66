# =============================================================================
# cell_breakdown.tcl: routed cells of one level by purpose
# =============================================================================

set kit_dir     $::env(KIT_DIR)
set def_file    $::env(BREAKDOWN_DEF)
set netlist     $::env(BREAKDOWN_NETLIST)
set output_file $::env(BREAKDOWN_OUT)

proc breakdown_failed {message} {
  puts "BREAKDOWN FAIL $message"
  exit 1
}

foreach file [list $def_file $netlist] {
  if {![file isfile $file] || [file size $file] == 0} {
    breakdown_failed "$file is missing or empty"
  }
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

# -----------------------------------------------------------------------------
# Synthesized instance names
# -----------------------------------------------------------------------------
# The DEF escapes brackets and the netlist writes escaped identifiers with a
# leading backslash, so both sides are compared without backslashes.
set stream [open $netlist]
set synthesized_total 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+[A-Za-z][A-Za-z0-9_]*\s+(\S+)\s*\($} $line -> name]} {
    set synthesized([string map {\\ {}} $name]) 1
    incr synthesized_total
  }
}
close $stream
if {$synthesized_total == 0} {
  breakdown_failed "no cell instances read from $netlist"
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Each pattern list is tried in this order, on the instance name. Cells that
# repair resizes or swaps keep their names, so they stay with their origin.
# The repair that buffers nets during timing-driven placement and the setup
# repair both name their buffers rebuffer, so these stay in one class.
set purposes {
  clock     {Clock tree}              {clkbuf_* clkload* cts_* cfg_delay*}
  rebuffer  {Net buffering}           {rebuffer*}
  setup     {Setup repair, logic}     {remap* split* clone*}
  design    {Slew and length repair}  {max_length* load_slew* fanout* max_cap* wire*}
  hold      {Hold buffers}            {hold*}
  port      {Port buffers}            {input* output*}
  scan      {Scan}                    {scan_out_*_buffer lockup* scan_mux*}
}

foreach {key label patterns} $purposes {
  set count($key) 0
}
foreach key {logic scan_flops tie other present fill decap tap macro} {
  set count($key) 0
}
array set other_names {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists synthesized($name)]} {
    incr count(present)
  }

  # Cells that the routed count leaves out
  if {[string match BLOCK* $type]} {
    incr count(macro)
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr count(tap)
    continue
  }
  if {$type eq "CORE_SPACER"} {
    if {[string match DECAP* $master_name]} {
      incr count(decap)
    } else {
      incr count(fill)
    }
    continue
  }

  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    incr count(tie)
  } elseif {[info exists synthesized($name)]} {
    incr count(logic)
    if {[string match SDF* $master_name]} {
      incr count(scan_flops)
    }
  } else {
    set found ""
    foreach {key label patterns} $purposes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found $key
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      incr count(other)
      regsub -all {[0-9]+} $name N shape
      incr other_names($shape)
    } else {
      incr count($found)
    }
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set routed [expr {$count(logic) + $count(tie) + $count(other)}]
foreach {key label patterns} $purposes {
  incr routed $count($key)
}
if {$routed == 0} {
  breakdown_failed "no standard cells in $def_file"
}

set design [$block getName]
set synthesized_cells [expr {$synthesized_total - $count(macro)}]
set removed [expr {$synthesized_total - $count(present)}]

set out [open $output_file w]
puts $out "Level $design, layout $def_file"
puts $out "Synthesized netlist $netlist"
puts $out "Synthesized cells $synthesized_cells, of which $removed are gone from the layout"
puts $out ""
set rule [format "%-26s %-52s %8s %7s" [string repeat = 26] [string repeat = 52] [string repeat = 8] [string repeat = 7]]
puts $out $rule
puts $out [format "%-26s %-52s %8s %7s" Purpose "Instance names" Cells Share]
puts $out $rule

proc row {label patterns value} {
  puts $::out [format "%-26s %-52s %8d %6.1f%%" $label $patterns $value [expr {100.0 * $value / $::routed}]]
}
row "Synthesized logic" "as in the synthesized netlist" $count(logic)
puts $out [format "%-26s %-52s %8d" "  scan flops among them" "SDF* masters" $count(scan_flops)]
row "Tie cells" "TIEHI*, TIELO* masters" $count(tie)
foreach {key label patterns} $purposes {
  row $label [join $patterns {, }] $count($key)
}
row "Other" "any other name" $count(other)
foreach shape [lsort [array names other_names]] {
  puts $out [format "%-26s %-52s %8d" "" "  $shape" $other_names($shape)]
}
puts $out $rule
row "Total" "" $routed
puts $out $rule
puts $out ""
puts $out "Left out of the total:"
puts $out [format "  %-24s %8d" "Taps and end caps" $count(tap)]
puts $out [format "  %-24s %8d" "Fillers" $count(fill)]
puts $out [format "  %-24s %8d" "Decaps" $count(decap)]
puts $out [format "  %-24s %8d" "Macros and partitions" $count(macro)]
puts $out ""

# Sign-off figure
# The figure is compared only where that run read this same DEF.
set report $::env(SIGNOFF_REPORT)
set hash [lindex [exec sha256sum $def_file] 0]
if {![file isfile $report]} {
  puts $out "Not compared with sign-off: no report $report"
} else {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp "\"$def_file\": \"$hash\"" $text]} {
    puts $out "Not compared with sign-off: $report did not read this DEF"
  } elseif {![regexp {"placed_cells": (\d+)} $text -> placed]} {
    puts $out "Not compared with sign-off: no placed_cells in $report"
  } else {
    set relation [expr {$placed == $routed ? "equal to" : "DIFFERENT FROM"}]
    puts $out "Sign-off placed_cells $placed in $report, $relation the total above"
  }
}
close $out

puts "BREAKDOWN $design: $routed cells, $count(logic) synthesized, $count(other) other"
