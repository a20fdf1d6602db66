# =============================================================================
# flat_timing.tcl: top and partitions timed flat, one corner
# =============================================================================

set corner      $::env(CORNER)
set kit_dir     $::env(KIT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set report_dir  $::env(REPORT_DIR)
set partition   slc_line
set top         ruston_slc
file mkdir $report_dir

proc flat_failed {message} {
  puts "FLAT FAIL $::corner: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Netlists and parasitics come from each level's last sign-off run. That run
# must have read the routed DEF that stands in the build now, or the
# parasitics belong to another layout.
proc signoff_figures {level} {
  set report $::signoff_dir/$level/report.json
  if {![file isfile $report]} {
    flat_failed "no sign-off report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set def $::layout_root/$level/final/$level.def
  if {![file isfile $def]} {
    flat_failed "no routed layout $def"
  }
  set hash [lindex [exec sha256sum $def] 0]
  if {![regexp "\"$def\": \"$hash\"" $text]} {
    flat_failed "the sign-off run in $::signoff_dir/$level did not read the current $def"
  }
  set figures {}
  foreach {name key} {setup setup_slack_func_${::corner}_ns hold hold_slack_func_${::corner}_ns} {
    set key [subst $key]
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> value]} {
      flat_failed "no $key in $report"
    }
    dict set figures $name $value
  }
  return $figures
}

set view_figures      [signoff_figures $top]
set partition_figures [signoff_figures $partition]

foreach level [list $partition $top] {
  foreach file [list layout/final.v parasitics/$corner.spef] {
    if {![file isfile $signoff_dir/$level/$file] || [file size $signoff_dir/$level/$file] == 0} {
      flat_failed "$signoff_dir/$level/$file is missing or empty"
    }
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# RVT comes first, so that its units rule.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

read_verilog $signoff_dir/$partition/layout/final.v
read_verilog $signoff_dir/$top/layout/final.v
link_design $top

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The clock tree is built, so the port budgets count from the propagated
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The macro view is typical only, so it takes a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every copy of the partition reads the same extraction under its own path.
read_spef $signoff_dir/$top/parasitics/$corner.spef
set copies [get_cells -filter "ref_name == $partition" *]
if {[llength $copies] == 0} {
  flat_failed "no instance of $partition in $top"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $signoff_dir/$partition/parasitics/$corner.spef
}

# A copy read under a wrong path leaves its nets unannotated and its paths
# fast, so every driver must have its parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $report_dir/${corner}_annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_failed "no parasitic annotation report"
}
# A driver with no load (an unread input port, an unused adder output) has
# no wire to extract, so only drivers whose net reaches another pin count.
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    break
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    continue
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    incr loaded
  }
}
puts "FLAT note $corner: $unannotated unannotated drivers, $loaded of them with a load"
if {$loaded > 0 || $partial > 0} {
  flat_failed "$loaded loaded drivers without parasitics and $partial with part of them ($report_dir/${corner}_annotation.rpt)"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/${corner}_hold.rpt

# Worst setup paths by where they start and end. Each copy's registers and
# macros are its own, and the rest with the ports are the top's.
set line_cells {}
set top_cells  {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]] {
  if {[string first / [get_full_name $cell]] >= 0} {
    lappend line_cells $cell
  } else {
    lappend top_cells $cell
  }
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends   [concat $top_cells [all_outputs]]

set status 0
# The ready inputs move the merges' heads in the cycle they are seen, so
# their paths are closed by structure and placement and reported alone.
set ready_ports [get_ports {dec_ready rpt_ready}]
foreach {group from to} [list into_partition $top_starts $line_cells out_of_partition $line_cells $top_ends \
                              inside_partition $line_cells $line_cells top_only $top_starts $top_ends \
                              ready_paths $ready_ports [concat $top_cells $line_cells [all_outputs]]] {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FLAT FAIL $corner: no setup path $group"
    set status 1
    continue
  }
  report_checks -path_delay max -from $from -to $to -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew cap} > $report_dir/${corner}_setup_$group.rpt
  set worst [lindex $paths 0]
  puts [format "FLAT note %s setup %-16s %+8.1f ps  %s -> %s" $corner $group [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Hold keeps the 10 ps margin of specification 7.4 on every path, flat.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
foreach {name delay bound} [list setup max 0.0 hold min [expr {$hold_margin / 1000.0}]] {
  set flat [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  set views [dict get $view_figures $name]
  set alone [dict get $partition_figures $name]
  set verdict [expr {$flat >= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "FLAT %s %s %-5s flat %+.4f ns (at least %+.4f), top on views %+.4f ns, partition alone %+.4f ns, %d copies" \
    $verdict $corner $name $flat $bound $views $alone [llength $copies]]
}
exit $status
