# =============================================================================
# top.tcl: top-level hand-off views of one corner
# =============================================================================

set_thread_count $::env(THREADS)

set kit_dir   $::env(KIT_DIR)
set out_dir   $::env(OUT_DIR)
set work_dir  $::env(WORK_DIR)
set corner    $::env(CORNER)
set suffix    [string tolower $corner]
file mkdir $out_dir $work_dir

proc view_failed {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
# One corner a session, because a second one loaded would give the slow
# clock-to-output to every model written in it. RVT comes first, so that its
# units rule.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $::env(PARTITION_VIEWS)/slc_line_$suffix.lib
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The views take the sign-off run's extraction, so that they follow the
# signed-off timing. The kit has one set of extraction rules, so the slow
# corner's file serves all three.
set spef $out_dir/ruston_slc.spef
if {$corner eq "SS"} {
  if {![file isfile $::env(TOP_SIGNOFF_SPEF)]} {
    view_failed "no sign-off extraction $::env(TOP_SIGNOFF_SPEF); run the top's sign-off first"
  }
  file copy -force $::env(TOP_SIGNOFF_SPEF) $spef
}
if {![file isfile $spef]} {
  view_failed "no SPEF $spef"
}
read_spef $spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The constraints are read after the parasitics, because they choose the
# reference register of the port budgets from the clock arrivals. The model
# is written without the port driving cell, which it would otherwise count
# into every arc.
set model_sdc $work_dir/ruston_slc.model.$suffix.sdc
set model_text {}
set driving_lines {}
foreach line [split [read_text $::env(FUNC_SDC)] \n] {
  if {[string match *set_driving_cell* $line]} {
    lappend driving_lines $line
  } else {
    lappend model_text $line
  }
}
write_text $model_sdc [join $model_text \n]

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# One model serves both grades. It is written under the constraints that the
# layout was built to, and its arcs do not depend on the clock periods.
# The kit's adders FAx1 and HAxp5 give SN an arc from their own output CON,
# which the timer follows and the model writer leaves out. Every port is
# therefore timed with and without that arc, and the model is written
# without it.
source [file join [file dirname [info script]] port_timing.tcl]
set adders [get_lib_cells -quiet {*/FAx1_ASAP7_75t_* */HAxp5_ASAP7_75t_*}]
if {[llength $adders] == 0} {
  view_failed "no adder FAx1 or HAxp5 in the libraries"
}
proc adder_arc_count {} {
  set count 0
  foreach carry [get_pins -quiet -hierarchical */CON] {
    set sum [get_pins -of_objects [get_cells -of_objects $carry] -filter "name == SN"]
    if {[llength [find_timing_paths -through $carry -through $sum -path_delay min_max -group_path_count 1]] > 0} {
      incr count
    }
  }
  return $count
}
puts "Adders timed through their CON to SN arc: [adder_arc_count]"
set with_arc [port_edge_figures]
set_disable_timing -from CON -to SN $adders
if {[adder_arc_count] > 0} {
  view_failed "an adder is still timed through its CON to SN arc"
}
set without_arc [port_edge_figures]
set model $out_dir/ruston_slc_$suffix.lib
write_timing_model -library_name ruston_slc_$suffix $model
unset_disable_timing -from CON -to SN $adders

# Each difference is added to the model's arc of that port, clock and data
# edge, rounded outwards to the model's 0.01 ps, so that no path through an
# adder's SN pin is shorter in the model than in the timer. Differences
# under 0.001 ps, the timer's resolution, are left alone.
set shifts {}
dict for {key value} $with_arc {
  if {![dict exists $without_arc $key]} {
    view_failed "[join $key] is reached only through an adder's CON to SN arc"
  }
  set difference [expr {$value - [dict get $without_arc $key]}]
  if {abs($difference) > 0.001} {
    set hundredths [expr {[lindex $key 1] eq "early" ? floor($difference * 100) : ceil($difference * 100)}]
    dict set shifts $key [expr {int($hundredths)}]
    puts [format "Arc through an adder SN pin: %s %s against %s, %s, %+.3f ps" {*}$key $difference]
  }
}

# Inputs carry setup_rising and hold_rising groups, outputs two rising_edge
# groups, of which the writer marks the early one with an sdf_cond. The
# constraint and delay tables are kept by data edge.
set kinds  {setup_rising,0 setup hold_rising,0 hold rising_edge,0 late rising_edge,1 early}
set edges  {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
set pin     ""
set related ""
set type    ""
set early   0
set shift   0
set applied {}
set lines   {}
foreach line [split [read_text $model] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" 0} related type early
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    set shift 0
    if {[dict exists $edges $table] && [dict exists $kinds $type,$early]} {
      set key [list $pin [dict get $kinds $type,$early] $related [dict get $edges $table]]
      if {[dict exists $shifts $key]} {
        set shift [dict get $shifts $key]
        dict incr applied $key
      }
    }
  }
  if {$shift != 0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    if {[string first \" $tail 1] >= 0} {
      view_failed "$model: more than one row in a line: $line"
    }
    set numbers [lmap number [split $numbers ,] {
      set places [expr {max(2, [string first . $number] < 0 ? 0 : [string length $number] - [string first . $number] - 1)}]
      regsub {\.?0+$} [format %.${places}f [expr {$number + $shift / 100.0}]] {} number
      expr {$number in {-0 ""} ? 0 : $number}
    }]
    set line $head[join $numbers ,]$tail
    if {[string match *)\;* $tail]} {
      set shift 0
    }
  }
  lappend lines $line
}
dict for {key hundredths} $shifts {
  set count [expr {[dict exists $applied $key] ? [dict get $applied $key] : 0}]
  if {$count != 1} {
    view_failed "$model: [join $key] has $count arcs where it needs one"
  }
}
write_text $model [join $lines \n]
report_worst_slack -max > $work_dir/top_$suffix.rpt
report_worst_slack -min >> $work_dir/top_$suffix.rpt

# -----------------------------------------------------------------------------
# Port budgets as plain numbers
# -----------------------------------------------------------------------------
# The budgets are resolved with the port driving cells back in place, as the
# constraints have them, because the one on clk_core delays every clock
# arrival by about 35 ps at SS and the resolved file keeps it.
foreach line $driving_lines {
  eval $line
}

# The constraints place each budget against the register clock pin whose
# arrival, midway between early and late, lies nearest the mean of the
# clock's registers. The timer takes that pin's late arrival for a maximum
# input delay and its early arrival for a minimum one, and the other way
# round for output delays. Macros and clock gates are no sinks of the tree.
proc reference_register {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      view_failed "no clock arrival at [get_full_name $pin]"
    }
    lappend pins [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  }
  if {[llength $pins] == 0} {
    view_failed "$clock reaches no register"
  }
  set total 0.0
  foreach entry $pins {
    set total [expr {$total + [lindex $entry 3]}]
  }
  set mean [expr {$total / [llength $pins]}]
  set ranked {}
  foreach entry $pins {
    lappend ranked [list [expr {abs([lindex $entry 3] - $mean)}] {*}$entry]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  return [list name [lindex $nearest 1] early [lindex $nearest 2] late [lindex $nearest 3] mean $mean \
               count [llength $pins]]
}

# Every line that names the reference is rewritten, and any other that still
# needs the sign-off command's helper stops the run. A budget written as a
# share of the period is evaluated with the file's own numeric variables.
proc resolve_sdc {source target clocks} {
  set reference_vars {}
  set values [interp create -safe]
  set lines [list \
    "# Generated by flow/handoff/top.tcl from $source at corner $::corner." \
    "# Port delays are resolved against the clock arrival at these registers:"]
  dict for {clock reference} $clocks {
    lappend lines [format "#   %-9s %-48s early %8.3f ps, late %8.3f ps" $clock \
                     [dict get $reference name] [dict get $reference early] [dict get $reference late]]
  }
  foreach line [split [read_text $source] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      continue
    }
    # A generated grade file names its repository source, which the header
    # above replaces.
    if {[string match "# Generated by *" $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> variable value]} {
      $values eval [list set $variable $value]
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $clocks $clock]} {
        view_failed "$source: no reference register for $clock"
      }
      dict set reference_vars $variable $clock
      continue
    }
    if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^\}]*\}\]|-?[0-9.]+)\s+(.*)$} \
           $line -> command direction variable side budget ports]} {
      if {![dict exists $reference_vars $variable]} {
        view_failed "$source: \$$variable is not a clock reference"
      }
      if {[catch {$values eval [list subst $budget]} value] || ![string is double -strict $value]} {
        view_failed "$source: cannot evaluate $budget"
      }
      set clock [dict get $reference_vars $variable]
      set reference [dict get $clocks $clock]
      switch -- $direction,$side {
        input,max  { set delay [expr {$value + [dict get $reference late]}] }
        input,min  { set delay [expr {$value + [dict get $reference early]}] }
        output,max { set delay [expr {$value - [dict get $reference early]}] }
        output,min { set delay [expr {$value - [dict get $reference late]}] }
      }
      lappend lines [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $ports]
      continue
    }
    if {[regexp {at_mean_arrival|/sdc\.tcl|\{\*\}\$} $line]} {
      view_failed "$source: cannot resolve: $line"
    }
    lappend lines $line
  }
  interp delete $values
  lappend lines "" \
    "# The delays above count the insertion delay of the clock trees." \
    "set_propagated_clock \[all_clocks\]"
  write_text $target "[join $lines \n]\n"
}

set references {}
foreach clock {clk_core clk_cfg} {
  set reference [reference_register $clock]
  dict set references $clock $reference
  puts [format "Reference of %s: %s, early %.2f ps, late %.2f ps, mean of %d registers %.2f ps" $clock \
          [dict get $reference name] [dict get $reference early] [dict get $reference late] \
          [dict get $reference count] [dict get $reference mean]]
}

# The constraints read above chose their own reference registers, which
# must be the ones found here.
foreach line [split [read_text $model_sdc] \n] {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
    set chosen [lindex [set ::$variable] [expr {[lsearch -exact [set ::$variable] -reference_pin] + 1}]]
    if {$chosen eq "" || [get_full_name $chosen] ne [dict get $references $clock name]} {
      view_failed "the constraints refer $clock to [expr {$chosen eq {} ? {no register} : [get_full_name $chosen]}],\
                   not to [dict get $references $clock name]"
    }
  }
}

# Both modes and both grades share the clock network, with no clock
# multiplexer, and the arrivals do not depend on the period, so this session
# gives the arrivals of every constraint file. Each is written under its own
# name with the corner added (ruston_slc_1100.func.ss.sdc).
foreach source $::env(GRADE_SDCS) {
  resolve_sdc $source $out_dir/[file rootname [file tail $source]].$suffix.sdc $references
}

if {$corner ne "SS"} {
  exit
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
write_verilog -remove_cells $fill_cells $work_dir/ruston_slc_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $work_dir/ruston_slc_top.pg.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Signals of the top may use M1 to M7 anywhere inside the outline, and M8
# and M9 hold the grid, so every layer in use is blocked whole.
set lef $out_dir/ruston_slc.lef
write_abstract_lef -bloat_occupied_layers $lef

# M9 holds only the supply pins, on which the bumps land, so its whole-die
# obstruction is taken out of the abstract. M8 stays blocked, because the
# top's M8 mesh is no pin and covers the whole outline.
set lef_text [read_text $lef]
if {![regsub {\n    LAYER M9 ;\n     RECT [^\n]*;(\n  END\nEND ruston_slc)} $lef_text {\1} lef_text]} {
  view_failed "$lef: no M9 obstruction where one was expected"
}
write_text $lef $lef_text
