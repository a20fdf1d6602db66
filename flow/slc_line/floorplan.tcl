# ===========================================================================
# floorplan.tcl: slc_line die, macro pairs and pins
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_netlist
load_constraints

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270

# The band is 12.5 um rather than the planned 16, so that the first full
# synthesis (3,046 um2 of cells and taps after the scan swap) starts at 56%
# logic-area utilization.
set stripe_width 5.0
set column_width 24.0
set band_height  12.5
set edge_margin  0.54

set macro_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

set pair_width  [expr {2 * $macro_width + $stripe_width}]
set core_width  [expr {6 * $pair_width + $column_width}]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($macro_height + $band_height) / $row_height - 1e-6) * $row_height}]

set core_low_x  $edge_margin
set core_low_y  $edge_margin
set core_high_x [expr {$core_low_x + $core_width}]
set core_high_y [expr {$core_low_y + $core_height}]
set die_high_x  [expr {$core_high_x + $edge_margin}]
set die_high_y  [expr {$core_high_y + $edge_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_high_x $die_high_y] \
  -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y] \
  -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macro pairs
# ---------------------------------------------------------------------------

# Each pair is a mirrored macro, its stripe and an unmirrored macro, so
# that both pin edges face the stripe. Gain pairs fill the west, the logic
# column follows and the history pairs end at the east edge.
proc macro_bank {inst} {
  if {![regexp {g_bank\W*(\d+)} [$inst getName] -> bank]} {
    stage_failed "no bank index in macro [$inst getName]"
  }
  return $bank
}

proc table_macros {table count} {
  set found {}
  foreach inst [macro_instances] {
    if {[string first $table [$inst getName]] == 0} {
      lappend found [list [macro_bank $inst] $inst]
    }
  }
  if {[llength $found] != $count} {
    stage_failed "$table has [llength $found] macros, not $count"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set gain_macros    [table_macros u_gain. 8]
set history_macros [table_macros u_hist. 4]
if {[llength [macro_instances]] != 12} {
  stage_failed "[llength [macro_instances]] macros, not 12"
}

set pair_x $core_low_x
foreach macros [list $gain_macros $history_macros] {
  foreach {mirrored unmirrored} $macros {
    place_macro -macro_name [$mirrored getName] -location [list $pair_x $core_low_y] -orientation MY
    set right_x [expr {$pair_x + $macro_width + $stripe_width}]
    place_macro -macro_name [$unmirrored getName] -location [list $right_x $core_low_y] -orientation R0
    set pair_x [expr {$pair_x + $pair_width}]
  }
  set pair_x [expr {$pair_x + $column_width}]
}

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
check_macros

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set band_low_y  [expr {$core_low_y + $macro_height + 1.0}]
set band_high_y [expr {$core_high_y - 1.0}]
set middle_x    [expr {($core_low_x + $core_high_x) / 2}]
set quarter     [expr {$core_width / 4}]

# Tone inputs enter the band from the west, decisions and reports leave it
# to the east, and the access bus sits mid-way along its north edge.
set_io_pin_constraint -region left:$band_low_y-$band_high_y \
  -pin_names [ordered_ports {tone_valid tone_data* tone_credit}]
set_io_pin_constraint -region right:$band_low_y-$band_high_y \
  -pin_names [ordered_ports {dec_valid dec_ready dec_word* rpt_valid rpt_ready rpt_sample*}]
set_io_pin_constraint -region top:[expr {$middle_x - 14}]-[expr {$middle_x + 14}] \
  -pin_names [ordered_ports {acc_* held_update busy}]

# Clock, reset and test pins sit just west of the access bus. Chain k runs
# over the k-th quarter of the width, from scan_in[k] at its west end to
# scan_out[k] at its east end, where scan_in[k+1] starts. The middle pair
# moves east of the access bus.
set_io_pin_constraint -region top:[expr {$middle_x - 18}]-[expr {$middle_x - 15}] \
  -pin_names {clk_core rst_n scan_en scan_mode}
set chain_ends [list $core_low_x [expr {$core_low_x + $quarter}] [expr {$middle_x + 17}] \
  [expr {$core_low_x + 3 * $quarter}] $core_high_x]
for {set chain 0} {$chain < 4} {incr chain} {
  set west_x [lindex $chain_ends $chain]
  set east_x [lindex $chain_ends [expr {$chain + 1}]]
  set_io_pin_constraint -region top:[expr {$west_x + 0.5}]-[expr {$west_x + 1.5}] -pin_names scan_in\[$chain\]
  set_io_pin_constraint -region top:[expr {$east_x - 1.5}]-[expr {$east_x - 0.5}] -pin_names scan_out\[$chain\]
}

foreach group {
  {tone_valid tone_data* tone_credit}
  {dec_valid dec_ready dec_word*}
  {rpt_valid rpt_ready rpt_sample*}
  {acc_valid acc_write acc_space* acc_index* acc_wdata* acc_wstrb*}
  {acc_done acc_rdata* held_update busy}
} {
  set_io_pin_constraint -group -order -pin_names [ordered_ports $group]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_constrained $::env(REPORTS_DIR)/floorplan_unconstrained.rpt
report_utilization $::env(REPORTS_DIR)/floorplan_utilization.rpt
save_stage 1_floorplan
