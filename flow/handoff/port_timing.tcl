# =============================================================================
# port_timing.tcl: worst setup, hold and clock-to-output of each port
# =============================================================================

# Each line holds a port, its direction, a figure and the worst slack behind
# it, in ps. An input gives its setup (capture edge less the required time at
# the pin) and its hold (the required time of the earliest arrival). A path
# that only a maximum delay bounds, as a reset port's where the shift mode's
# case analysis stops it at the port gate's input, gives its required time
# negated instead of a setup figure. An
# output gives its latest and earliest arrival. A port that no path reaches
# is listed as none, so that the two sides must agree on it too. Figures are
# written to 0.000001 ps, finer than the timer's 32-bit times resolve, so
# that the checks read them unrounded.
proc port_figure {ends kind} {
  if {[llength $ends] == 0} {
    return "none none"
  }
  set figure ""
  set slack ""
  foreach end $ends {
    set points [get_property $end points]
    switch -- $kind {
      setup {
        set clock    [get_property $end endpoint_clock]
        set required [get_property [lindex $points 0] required]
        set value    [expr {$clock eq "" ? -$required : [get_property $clock period] - $required}]
        set better   max
      }
      hold {
        set value  [get_property [lindex $points 0] required]
        set better max
      }
      late {
        set value  [get_property [lindex $points end] arrival]
        set better max
      }
      early {
        set value  [get_property [lindex $points end] arrival]
        set better min
      }
    }
    set figure [expr {$figure eq "" ? $value : [tcl::mathfunc::$better $figure $value]}]
    set end_slack [get_property $end slack]
    set slack [expr {$slack eq "" ? $end_slack : min($slack, $end_slack)}]
  }
  return [format "%.6f %.6f" $figure $slack]
}

proc write_port_timing {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $file w]
  foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    puts $stream "$port in setup [port_figure [find_timing_paths -from $object -path_delay max -group_path_count 4] setup]"
    puts $stream "$port in hold [port_figure [find_timing_paths -from $object -path_delay min -group_path_count 4] hold]"
  }
  # An output's figure is its latest or earliest arrival over the paths from
  # every start point, as a model's arc is, and not the arrival of its worst
  # slack: the credit for a shared clock path moves the worst slack to
  # another register (rpt_valid's worst slack came from the port gate at
  # 665.8 ps at SS, its latest arrival from the valid register at 676.4 ps).
  foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
    set object [get_ports $port]
    puts $stream "$port out late [port_figure [find_timing_paths -to $object -path_delay max -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint] late]"
    puts $stream "$port out early [port_figure [find_timing_paths -to $object -path_delay min -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint] early]"
  }
  close $stream
}

# The same figures split by the edge at the port and by the clock at the
# register, as the arcs of a timing model are, keyed by port, kind, clock
# port and edge (eq_valid setup clk_core rise).
proc port_edge_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach object [all_inputs] {
    set port [get_full_name $object]
    if {$port in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        foreach end [find_timing_paths -${edge}_from $object -path_delay $delay -group_path_count 4] {
          set clock    [get_property $end endpoint_clock]
          set required [get_property [lindex [get_property $end points] 0] required]
          if {$clock eq ""} {
            set value   [expr {$kind eq "setup" ? -$required : $required}]
            set sources none
          } else {
            set value   [expr {$kind eq "setup" ? [get_property $clock period] - $required : $required}]
            set sources [lmap source [get_property $clock sources] {get_full_name $source}]
          }
          foreach source $sources {
            set key [list $port $kind $source $edge]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
              dict set figures $key $value
            }
          }
        }
      }
    }
  }
  foreach object [all_outputs] {
    set port [get_full_name $object]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        foreach end [find_timing_paths -${edge}_to $object -path_delay $delay -group_path_count 4] {
          set clock [get_property $end startpoint_clock]
          set value [get_property [lindex [get_property $end points] end] arrival]
          set sources [expr {$clock eq "" ? {none} : [lmap source [get_property $clock sources] {get_full_name $source}]}]
          foreach source $sources {
            set key [list $port $kind $source $edge]
            if {![dict exists $figures $key] ||
                ($kind eq "late" && $value > [dict get $figures $key]) ||
                ($kind eq "early" && $value < [dict get $figures $key])} {
              dict set figures $key $value
            }
          }
        }
      }
    }
  }
  return $figures
}
