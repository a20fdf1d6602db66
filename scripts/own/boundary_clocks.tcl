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
set worst_limit $::env(WORST_LIMIT)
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

# A path starts at its register's output, so both ends are taken back to the
# register's clock pin.
proc clock_pin {pin} {
  set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $found] != 1} {
    boundary_failed "no single clock pin on the register of [get_full_name $pin]"
  }
  return $found
}

# Clock arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    boundary_failed "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

set pairs {}
foreach direction {in out} {
  if {$direction eq "in"} {
    set from $top_registers
    set to   $line_registers
  } else {
    set from $line_registers
    set to   $top_registers
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set scan_end [string match */SI [get_full_name $endpoint]]
    if {$scan_end != ($mode eq "shift")} {
      continue
    }
    set launch  [clock_pin [get_property $path startpoint]]
    set capture [clock_pin $endpoint]
    set top_pin [expr {$direction eq "in" ? $launch : $capture}]
    set module [lindex [split [get_full_name $top_pin] .] 0]
    set class ""
    foreach {name class_direction modules} $classes {
      if {$class_direction ne $direction} {
        continue
      }
      foreach pattern $modules {
        if {[string match $pattern $module]} {
          set class $name
          break
        }
      }
      if {$class ne ""} {
        break
      }
    }
    if {$class eq ""} {
      set class other
    }
    lappend pairs [list "$class $direction" [get_full_name $launch] [get_full_name $capture] \
      [arrival $launch] [arrival $capture] [get_property $path slack]]
  }
}
if {[llength $pairs] == 0} {
  boundary_failed "no path crosses a partition boundary"
}

set stream [open $report_dir/${corner}_${mode}_paths.txt w]
puts $stream [format "%-12s %-60s %-60s %9s %9s %9s %9s" class launch capture launch_ps capture_ps difference slack]
foreach pair [lsort -index 0 $pairs] {
  lassign $pair key launch capture launch_at capture_at slack
  puts $stream [format "%-12s %-60s %-60s %9.1f %9.1f %+9.1f %+9.1f" [join $key _] $launch $capture \
    $launch_at $capture_at [expr {$capture_at - $launch_at}] $slack]
}
close $stream

# -----------------------------------------------------------------------------
# Verdict by class
# -----------------------------------------------------------------------------
# The difference is the capturing register's arrival less the launching one's.
set status 0
foreach key [lsort -unique [lmap pair $pairs {lindex $pair 0}]] {
  set count 0
  set launch_sum 0.0
  set capture_sum 0.0
  set worst 0.0
  set worst_pair ""
  foreach pair $pairs {
    if {[lindex $pair 0] ne $key} {
      continue
    }
    lassign $pair -> launch capture launch_at capture_at
    set difference [expr {$capture_at - $launch_at}]
    incr count
    set launch_sum  [expr {$launch_sum + $launch_at}]
    set capture_sum [expr {$capture_sum + $capture_at}]
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_pair "$launch -> $capture"
    }
  }
  set launch_mean  [expr {$launch_sum / $count}]
  set capture_mean [expr {$capture_sum / $count}]
  set mean [expr {$capture_mean - $launch_mean}]
  set verdict PASS
  if {[lindex $key 0] eq "other" || abs($mean) > $mean_limit || abs($worst) > $worst_limit} {
    set verdict FAIL
    set status 1
  }
  puts [format "BOUNDARY %s %s %s %-8s %-3s %5d paths, launch %6.1f ps, capture %6.1f ps, mean %+6.1f ps (limit %.0f), worst %+6.1f ps (limit %.0f) %s" \
    $verdict $corner $mode {*}$key $count $launch_mean $capture_mean $mean $mean_limit $worst $worst_limit $worst_pair]
}
exit $status
