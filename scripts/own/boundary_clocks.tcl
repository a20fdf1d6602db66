# =============================================================================
# boundary_clocks.tcl: clock arrivals on both sides of partition boundaries
# =============================================================================

set corner      $::env(CORNER)
set mode        $::env(MODE)
set kit_dir     $::env(KIT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set report_dir  $::env(REPORT_DIR)
set mean_limit  $::env(MEAN_LIMIT)
set path_limit  $::env(PATH_LIMIT)
set partition   slc_line
set top         ruston_slc
file mkdir $report_dir

proc boundary_failed {message} {
  puts "BOUNDARY FAIL $::corner $::mode: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Netlists and parasitics come from each level's last sign-off run, which must
# have read the routed DEF that stands in the build now.
foreach level [list $partition $top] {
  set report $signoff_dir/$level/report.json
  set def $::layout_root/$level/final/$level.def
  if {![file isfile $report] || ![file isfile $def]} {
    boundary_failed "no sign-off report $report or routed layout $def"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set hash [lindex [exec sha256sum $def] 0]
  if {![regexp "\"$def\": \"$hash\"" $text]} {
    boundary_failed "the sign-off run in $signoff_dir/$level did not read the current $def"
  }
  foreach file [list layout/final.v parasitics/$corner.spef] {
    if {![file isfile $signoff_dir/$level/$file] || [file size $signoff_dir/$level/$file] == 0} {
      boundary_failed "$signoff_dir/$level/$file is missing or empty"
    }
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlists and constraints
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

read_verilog $signoff_dir/$partition/layout/final.v
read_verilog $signoff_dir/$top/layout/final.v
link_design $top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $signoff_dir/$top/parasitics/$corner.spef
set copies [get_cells -filter "ref_name == $partition" *]
if {[llength $copies] == 0} {
  boundary_failed "no instance of $partition in $top"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $signoff_dir/$partition/parasitics/$corner.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  boundary_failed "parasitics are missing on part of the design"
}

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------
# A register is the partition's when its name has a hierarchy separator. The
# class of a path is set by the top's module on it and the direction.
set line_registers {}
set top_registers  {}
foreach cell [all_registers -cells] {
  if {[string first / [get_full_name $cell]] >= 0} {
    lappend line_registers $cell
  } else {
    lappend top_registers $cell
  }
}
if {[llength $line_registers] == 0 || [llength $top_registers] == 0} {
  boundary_failed "no registers on one side of the boundary"
}

if {$mode eq "func"} {
  set classes {
    ingress     in  u_ingress
    credits     out u_ingress
    merges      out {u_dec_merge u_rpt_merge}
    ready       in  {u_dec_merge u_rpt_merge}
    access      in  u_reg_core
    access      out u_reg_core
    reset       in  u_rst_pipe
  }
} else {
  set classes {
    scan        in  *
    scan        out *
  }
}

# Clock arrival midway between early and late, as the port budgets take it,
# once for each register
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      boundary_failed "no clock arrival at $name"
    }
    dict set ::arrivals $name [expr {($late + $early) / 2.0}]
  }
  return [dict get $::arrivals $name]
}
set arrivals {}

proc clock_pin {cell} {
  set found [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $found] != 1} {
    boundary_failed "no single clock pin on the register [get_full_name $cell]"
  }
  return $found
}

proc path_class {direction module} {
  foreach {name class_direction modules} $::classes {
    if {$class_direction ne $direction} {
      continue
    }
    foreach pattern $modules {
      if {[string match $pattern $module]} {
        return $name
      }
    }
  }
  return other
}

# Side of every register, by its clock pin
set side {}
foreach cell $line_registers {
  dict set side [get_full_name [clock_pin $cell]] line
}
foreach cell $top_registers {
  dict set side [get_full_name [clock_pin $cell]] top
}

# Every register that captures across a boundary is found by its worst setup
# path. The pairs are then taken from its whole fan-in, because the path that
# sets its hold can start at another register than its worst setup path.
set pairs {}
set captures 0
foreach direction {in out} {
  if {$direction eq "in"} {
    set from $top_registers
    set to   $line_registers
    set other top
  } else {
    set from $line_registers
    set to   $top_registers
    set other line
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set scan_end [string match */SI [get_full_name $endpoint]]
    if {$scan_end != ($mode eq "shift")} {
      continue
    }
    set capture [clock_pin [get_cells -of_objects $endpoint]]
    set capture_name [get_full_name $capture]
    set launches 0
    foreach launch [get_fanin -to $endpoint -flat -startpoints_only] {
      set launch_name [get_full_name $launch]
      if {![dict exists $side $launch_name] || [dict get $side $launch_name] ne $other} {
        continue
      }
      set top_pin [expr {$direction eq "in" ? $launch_name : $capture_name}]
      set class [path_class $direction [lindex [split $top_pin .] 0]]
      lappend pairs [list "$class $direction" $launch_name $capture_name [arrival $launch] [arrival $capture]]
      incr launches
    }
    if {$launches == 0} {
      boundary_failed "no launching register found behind $capture_name"
    }
    incr captures
  }
}
if {[llength $pairs] == 0} {
  boundary_failed "no path crosses a partition boundary"
}

# The difference is the capturing register's arrival less the launching one's.
set stream [open $report_dir/${corner}_${mode}_paths.txt w]
puts $stream [format "%-12s %-60s %-60s %9s %9s %9s" class launch capture launch_ps capture_ps difference]
foreach pair [lsort -index 0 $pairs] {
  lassign $pair key launch capture launch_at capture_at
  puts $stream [format "%-12s %-60s %-60s %9.1f %9.1f %+9.1f" [join $key _] $launch $capture \
    $launch_at $capture_at [expr {$capture_at - $launch_at}]]
}
close $stream

# -----------------------------------------------------------------------------
# Verdict by class
# -----------------------------------------------------------------------------
# The mean of a class and every single path in it are bounded, each path by
# the difference between its own two registers.
set status 0
foreach key [lsort -unique [lmap pair $pairs {lindex $pair 0}]] {
  set count 0
  set over 0
  set launch_sum 0.0
  set capture_sum 0.0
  set worst 0.0
  set worst_pair ""
  set capture_pins {}
  foreach pair $pairs {
    if {[lindex $pair 0] ne $key} {
      continue
    }
    lassign $pair -> launch capture launch_at capture_at
    set difference [expr {$capture_at - $launch_at}]
    incr count
    dict set capture_pins $capture 1
    set launch_sum  [expr {$launch_sum + $launch_at}]
    set capture_sum [expr {$capture_sum + $capture_at}]
    if {abs($difference) > $path_limit} {
      incr over
    }
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_pair "$launch -> $capture"
    }
  }
  set launch_mean  [expr {$launch_sum / $count}]
  set capture_mean [expr {$capture_sum / $count}]
  set mean [expr {$capture_mean - $launch_mean}]
  set verdict PASS
  if {[lindex $key 0] eq "other" || abs($mean) > $mean_limit || $over > 0} {
    set verdict FAIL
    set status 1
  }
  puts [format "BOUNDARY %s %s %s %-8s %-3s %5d paths to %4d registers, launch %6.1f ps, capture %6.1f ps, mean %+6.1f ps (limit %.0f), worst %+6.1f ps (limit %.0f, %d over) %s" \
    $verdict $corner $mode {*}$key $count [dict size $capture_pins] $launch_mean $capture_mean $mean $mean_limit \
    $worst $path_limit $over $worst_pair]
}
puts "Boundary paths: [llength $pairs] to $captures capturing registers"
exit $status
