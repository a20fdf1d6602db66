# =============================================================================
# clock_slew.tcl: clock tree pin slew, one corner and mode
# =============================================================================

set level       $::env(LEVEL)
set corner      $::env(CORNER)
set mode        $::env(MODE)
set kit_dir     $::env(KIT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set report_dir  $::env(REPORT_DIR)
set limit       $::env(SLEW_LIMIT)
set partition   slc_line
set top         ruston_slc
file mkdir $report_dir

# Each grade has its own sign-off run folders for the one layout.
set partition_run [expr {[info exists ::env(PARTITION_RUN)] ? $::env(PARTITION_RUN) : $partition}]
set top_run       [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : $top}]
switch -- $level {
  slc_line   { set label $partition_run }
  ruston_slc { set label $top_run }
  default    { set label flat[string range $top_run [string length $top] end] }
}

proc slew_failed {message} {
  puts "CLOCKSLEW FAIL $::label $::corner $::mode: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  slew_failed "unknown corner '$corner'"
}
if {$mode ni {func shift}} {
  slew_failed "unknown mode '$mode'"
}
if {![string is double -strict $limit] || $limit <= 0} {
  slew_failed "no slew limit"
}
switch -- $level {
  slc_line   { set runs [list $partition $partition_run] }
  ruston_slc { set runs [list $top $top_run] }
  flat       { set runs [list $partition $partition_run $top $top_run] }
  default    { slew_failed "unknown level '$level'" }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Netlists and parasitics come from each level's sign-off run, which must have
# read the routed DEF that stands in the build now.
foreach {module run} $runs {
  set report $signoff_dir/$run/report.json
  set def $layout_root/$module/final/$module.def
  if {![file isfile $report] || ![file isfile $def]} {
    slew_failed "no sign-off report $report or routed layout $def"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set hash [lindex [exec sha256sum $def] 0]
  if {![regexp "\"$def\": \"$hash\"" $text]} {
    slew_failed "the sign-off run in $signoff_dir/$run did not read the current $def"
  }
  foreach file [list layout/final.v parasitics/$corner.spef] {
    if {![file isfile $signoff_dir/$run/$file] || [file size $signoff_dir/$run/$file] == 0} {
      slew_failed "$signoff_dir/$run/$file is missing or empty"
    }
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# Each group is read at the release that the platform lists. The kit holds
# a second SIMPLE release at FF, which sign-off does not read.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set library [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      slew_failed "no single $group $vt library of release $release at $corner in $kit_dir"
    }
    read_liberty $library
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

# The top alone sees each partition through its timing view.
if {$level eq "ruston_slc"} {
  if {![file isfile $::env(PARTITION_LIB)]} {
    slew_failed "no partition view $::env(PARTITION_LIB)"
  }
  read_liberty $::env(PARTITION_LIB)
}

foreach {module run} $runs {
  read_verilog $signoff_dir/$run/layout/final.v
}
link_design [lindex $runs end-1]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# An ideal clock carries the SDC's clock transition, not the tree's, so
# every clock is propagated before a slew is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$level eq "flat"} {
  read_spef $signoff_dir/$top_run/parasitics/$corner.spef
  set copies [get_cells -filter "ref_name == $partition" *]
  if {[llength $copies] == 0} {
    slew_failed "no instance of $partition in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $signoff_dir/$partition_run/parasitics/$corner.spef
  }
} else {
  read_spef $signoff_dir/[lindex $runs end]/parasitics/$corner.spef
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  slew_failed "no parasitic annotation report"
}
if {$partial > 0} {
  slew_failed "$partial drivers with part of their parasitics"
}
set unannotated [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    break
  }
  dict set unannotated $name 1
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[dict exists $unannotated [get_full_name $source]]} {
      slew_failed "clock net from [get_full_name $source] has no parasitics"
    }
  }
}

# -----------------------------------------------------------------------------
# Clock tree pins
# -----------------------------------------------------------------------------
# The timer's clock network runs from each clock source through buffers,
# inverters, gates and muxes to the clock pins of registers, macros and
# partitions, and stops there.
set kinds {tree_input tree_output register macro partition}
foreach kind $kinds {
  dict set counts $kind 0
}
set tree_cells [dict create]
set entries {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  if {[sta::is_ideal_clock $pin]} {
    slew_failed "ideal clock at $name"
  }
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  set direction [get_property $pin direction]
  if {$reference eq "fakeram_256x64"} {
    set kind macro
  } elseif {$reference eq $partition} {
    set kind partition
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {$direction eq "input"} {
    set kind tree_input
  } else {
    set kind tree_output
    dict incr tree_cells $reference
    if {[dict exists $unannotated $name]} {
      slew_failed "clock net driven by $name has no parasitics"
    }
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    slew_failed "no slew at $name"
  }
  dict incr counts $kind
  lappend entries [list $slew $kind $name]
}
if {[llength $entries] == 0} {
  slew_failed "no clock tree pin found"
}
if {[dict get $counts register] == 0 || [dict get $counts tree_output] == 0} {
  slew_failed "the clock network has no register clock pin or no tree cell"
}

# A register, macro or partition clock pin that no clock reaches would hide
# the branch of the tree in front of it.
foreach pin [all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    slew_failed "no clock reaches [get_full_name $pin]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set entries [lsort -real -decreasing -index 0 $entries]
set over {}
foreach entry $entries {
  if {[lindex $entry 0] <= $limit} {
    break
  }
  lappend over $entry
}

set stream [open $report_dir/${label}_${corner}_${mode}.txt w]
puts $stream [format "%-9s %-12s %s" slew_ps kind pin]
foreach entry $entries {
  puts $stream [format "%9.3f %-12s %s" {*}$entry]
}
close $stream

set census [join [lmap kind $kinds {format "%d %s" [dict get $counts $kind] $kind}] ", "]
set cells [join [lmap {reference count} [lsort -stride 2 $tree_cells] {format "%d %s" $count $reference}] ", "]
puts "CLOCKSLEW note $label $corner $mode: pins $census; tree cells $cells"

lassign [lindex $entries 0] worst worst_kind worst_pin
set summary [format "%s %s %s worst %.2f ps at %s (%s), %d clock pins checked against %.0f ps" \
  $label $corner $mode $worst $worst_pin $worst_kind [llength $entries] $limit]
if {[llength $over] == 0} {
  puts "CLOCKSLEW PASS $summary"
  exit 0
}
set listed [join [lmap entry [lrange $over 0 9] {format "%s %.2f" [lindex $entry 2] [lindex $entry 0]}] ", "]
if {[llength $over] > 10} {
  append listed " and [expr {[llength $over] - 10}] more in $report_dir/${label}_${corner}_${mode}.txt"
}
puts "CLOCKSLEW FAIL $summary, [llength $over] over: $listed"
exit 1
