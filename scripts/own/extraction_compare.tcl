# =============================================================================
# extraction_compare.tcl: flow extraction against sign-off's, one corner
# =============================================================================

set corner    $::env(CORNER)
set kit_dir   $::env(KIT_DIR)
set level     $::env(LEVEL)
set report    $::env(COMPARE_OUT)

proc compare_failed {message} {
  puts "COMPARE FAIL $::level $::corner: $message"
  exit 1
}

foreach file [list $::env(LAYOUT_DB) $::env(SIGNOFF_SPEF) $::env(SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    compare_failed "$file is missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Both extractions are timed against the reference registers that the port
# budgets took here, before any parasitics were read. Sign-off picks its own
# on its extraction, so its port paths can differ from this reading.
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  if {[llength $reference] == 4} {
    puts "Port budgets of [get_name $clock] count from [get_full_name [lindex $reference 3]]"
  }
}
set macros [get_lib_cells -quiet */fakeram_256x64]
if {[llength $macros] > 0} {
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late  -cell_delay 1.10 $macros
}
source $kit_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
# Clock arrivals are the latest rising arrival at every register clock pin of
# clk_core, partition pins included at the top.
proc figures {} {
  set pins [get_pins -quiet [all_registers -clock clk_core -clock_pins]]
  if {$::level eq "ruston_slc"} {
    set pins [concat $pins [get_pins -quiet u_line*/clk_core]]
  }
  set total 0.0
  set count 0
  set worst 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    set worst [expr {max($worst, $arrival)}]
    incr count
  }
  if {$count == 0} {
    compare_failed "no clock arrival at any register"
  }
  return [list [worst_slack -max] [worst_slack -min] [expr {$total / $count}] $worst $count]
}

# The top's flow extracts its routes in OpenROAD from a DEF, and the
# partition's flow in the router's session.
set flow_spef [file rootname $report].spef
if {[info exists ::env(EXTRACT_SCRIPT)]} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_DEF)     [file rootname $report].def
  set ::env(EXTRACT_SPEF)    $flow_spef
  set ::env(CUT_RESISTANCES) $cuts
  write_def $::env(EXTRACT_DEF)
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(EXTRACT_SCRIPT) \
                > [file rootname $report]_extract.log 2>@1}]} {
    compare_failed "the flow's extraction failed, see [file rootname $report]_extract.log"
  }
  file delete $::env(EXTRACT_DEF)
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $flow_spef
}
read_spef $flow_spef
set flow [figures]

read_spef $::env(SIGNOFF_SPEF)
set signoff [figures]

set stream [open $report w]
puts $stream [format "%-10s %-3s %-10s %9s %9s %10s %10s %6s" Level Cor Extraction "Setup ps" "Hold ps" "Mean clk" "Worst clk" Pins]
foreach name {flow sign-off} values [list $flow $signoff] {
  puts $stream [format "%-10s %-3s %-10s %+9.1f %+9.1f %10.1f %10.1f %6d" $level $corner $name {*}$values]
}
close $stream
file delete $flow_spef
puts [exec cat $report]
puts "COMPARE PASS $level $corner"
