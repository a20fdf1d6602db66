# =============================================================================
# partition_ports.tcl: worst slack through each partition port group
# =============================================================================

set corner      $::env(CORNER)
set mode        $::env(MODE)
set kit_dir     $::env(KIT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set partition   slc_line
set top         ruston_slc

proc ports_failed {message} {
  puts "PORTS FAIL $::mode $::corner: $message"
  exit 1
}

set inputs [list $signoff_dir/$top/layout/final.v $signoff_dir/$top/parasitics/$corner.spef]
if {$mode eq "flat"} {
  lappend inputs $signoff_dir/$partition/layout/final.v $signoff_dir/$partition/parasitics/$corner.spef
} elseif {$mode eq "views"} {
  lappend inputs $::env(PARTITION_LIB)
} else {
  ports_failed "unknown mode $mode"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    ports_failed "$file is missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
if {$mode eq "flat"} {
  read_verilog $signoff_dir/$partition/layout/final.v
} else {
  read_liberty $::env(PARTITION_LIB)
}
read_verilog $signoff_dir/$top/layout/final.v
link_design $top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

read_spef $signoff_dir/$top/parasitics/$corner.spef
set copies [get_cells -filter "ref_name == $partition" *]
if {[llength $copies] != 8} {
  ports_failed "[llength $copies] copies of $partition"
}
if {$mode eq "flat"} {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $signoff_dir/$partition/parasitics/$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
# A group is the ports of one prefix and direction, over all eight copies.
# On the views an input ends at the partition pin, and flat it passes through
# it to a register inside.
set groups [dict create]
foreach pin [get_pins u_line0/*] {
  set name [get_property $pin lib_pin_name]
  if {$mode eq "flat"} {
    set name [lindex [split [get_full_name $pin] /] end]
  }
  if {$name in {clk_core VDD VSS}} {
    continue
  }
  set direction [get_property $pin direction]
  set prefix [lindex [split $name _] 0]
  regsub {\[.*} $prefix {} prefix
  dict lappend groups "$prefix $direction" [regsub {\[\d+\]$} $name {}]
}
if {[dict size $groups] == 0} {
  ports_failed "no partition pins"
}

set stream [open $::env(PORTS_OUT) w]
foreach key [lsort [dict keys $groups]] {
  lassign $key prefix direction
  set names [lsort -unique [dict get $groups $key]]
  set pins {}
  foreach name $names {
    foreach copy $copies {
      set found [get_pins -quiet [get_full_name $copy]/$name]
      if {[llength $found] == 0} {
        set found [get_pins -quiet "[get_full_name $copy]/$name\[*\]"]
      }
      set pins [concat $pins $found]
    }
  }
  if {[llength $pins] == 0} {
    ports_failed "no pins for group $key"
  }
  foreach delay {max min} {
    if {$mode eq "views" && $direction eq "input"} {
      set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set figure none
    set where ""
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {[string is double -strict $slack]} {
        set figure [format %.2f $slack]
        set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
    puts $stream [format "PORTS %s %s %-6s %-6s %s %s %s" $mode $corner $prefix $direction $delay $figure $where]
  }
}
close $stream
puts [exec cat $::env(PORTS_OUT)]
puts "PORTS DONE $mode $corner"
