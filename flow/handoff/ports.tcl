# =============================================================================
# ports.tcl: port timing of the routed top or of its model
# =============================================================================

set_thread_count $::env(THREADS)

set kit_dir  $::env(KIT_DIR)
set work_dir $::env(WORK_DIR)
set corner   $::env(CORNER)
set suffix   [string tolower $corner]
set design   $::env(PORTS_DESIGN)

proc ports_failed {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The model stands as the one instance of a wrapper whose ports carry the
# top's names, so that the same constraints apply to both.
if {$design eq "model"} {
  read_liberty $::env(MODEL_LIB)

  set stream [open $::env(TOP_NETLIST)]
  set declarations {}
  set connections {}
  while {[gets $stream line] >= 0} {
    if {[string match "*(*" $line] && ![string match "module *" $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $stream
  if {[llength $connections] == 0} {
    ports_failed "no ports in $::env(TOP_NETLIST)"
  }
  set wrapper $work_dir/wrapper_[file rootname [file tail $::env(PORTS_OUT)]].v
  set stream [open $wrapper w]
  puts $stream "module ruston_slc_model ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  ruston_slc u_model ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ruston_slc_model
} elseif {$design eq "top"} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty $::env(PARTITION_VIEWS)/slc_line_$suffix.lib
  read_db $::env(TOP_DB)
  read_spef $::env(TOP_SPEF)
} else {
  ports_failed "PORTS_DESIGN is $design, neither model nor top"
}

# -----------------------------------------------------------------------------
# Constraints and report
# -----------------------------------------------------------------------------
# The model is timed without the driving cell, as it was written. The routed
# top keeps it, as the constraints have it, or drops it to be compared with
# the model.
set drivers [expr {$design eq "model" ? "drop" : $::env(PORTS_DRIVERS)}]
if {$drivers ni {keep drop}} {
  ports_failed "PORTS_DRIVERS is $drivers, neither keep nor drop"
}
set sdc $work_dir/ports_[file rootname [file tail $::env(PORTS_OUT)]].sdc
set source [open $::env(PORTS_SDC)]
set target [open $sdc w]
while {[gets $source line] >= 0} {
  if {$drivers eq "keep" || ![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_timing.tcl]
write_port_timing $::env(PORTS_OUT)
