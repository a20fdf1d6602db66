# =============================================================================
# trial_paths.tcl: worst paths by group on a placed level
# =============================================================================

set level     $::env(LEVEL)
set kit_dir   $::env(KIT_DIR)
set trial_out $::env(TRIAL_OUT)
set partition slc_line

proc trial_failed {message} {
  puts "TRIAL FAIL $::level: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries, layout and constraints
# -----------------------------------------------------------------------------
# Slow corner only, with the constraints' derates and uncertainty. Clocks are
# ideal before the tree.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
if {$level ne $partition} {
  read_liberty $::env(PARTITION_LIB)
}
read_db $::env(TRIAL_DB)
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
proc worst_path {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [format "%-22s %10s" $name "no path"]
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [format "%-22s %8.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}

set registers [all_registers -edge_triggered]
set macro_inputs  {}
set macro_outputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    lappend macro_inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend macro_outputs $pin
  }
}

set lines {}
if {$level eq $partition} {
  lappend lines [worst_path "inside the partition" -from $registers -to $registers]
  lappend lines [worst_path "into the partition" -from [all_inputs]]
  lappend lines [worst_path "out of the partition" -to [all_outputs]]
  if {[llength $macro_inputs] == 0 || [llength $macro_outputs] == 0} {
    trial_failed "no macro pins found"
  }
  lappend lines [worst_path "into the macros" -to $macro_inputs]
  lappend lines [worst_path "out of the macros" -through $macro_outputs]
} else {
  set partitions [get_cells -hierarchical -filter "ref_name == $partition"]
  if {[llength $partitions] == 0} {
    trial_failed "no $partition instances found"
  }
  set partition_inputs  [get_pins -of_objects $partitions -filter "direction == input"]
  set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
  lappend lines [worst_path "top only" -from $registers -to $registers]
  lappend lines [worst_path "into the partitions" -to $partition_inputs]
  lappend lines [worst_path "out of the partitions" -through $partition_outputs]
  lappend lines [worst_path "clk_core to clk_cfg" -from [get_clocks clk_core] -to [get_clocks clk_cfg]]
  lappend lines [worst_path "clk_cfg to clk_core" -from [get_clocks clk_cfg] -to [get_clocks clk_core]]
  lappend lines [worst_path "ready paths" -from [get_ports {dec_ready rpt_ready}]]
  lappend lines [worst_path "top inputs" -from [all_inputs]]
  lappend lines [worst_path "top outputs" -to [all_outputs]]
}

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set counts {0 0 -20 0 -40 0}
foreach path $failing {
  set slack [get_property $path slack]
  foreach bound {0 -20 -40} {
    if {$slack < $bound} {
      dict incr counts $bound
    }
  }
}
lappend lines [format "%-22s %d below 0 ps, %d below -20 ps, %d below -40 ps" "failing endpoints" \
  [dict get $counts 0] [dict get $counts -20] [dict get $counts -40]]

set stream [open $trial_out w]
puts $stream "$level, placed, slow corner, ideal clocks, [file tail $::env(SDC)]"
foreach line $lines {
  puts $stream $line
}
close $stream
puts [exec cat $trial_out]
