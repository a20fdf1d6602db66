# =============================================================================
# pins.tcl: top-level pin placement by interface edge
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
load_constraints

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle_x   [expr {$die_width / 2}]

proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# -----------------------------------------------------------------------------
# Interface edges
# -----------------------------------------------------------------------------
set_io_pin_constraint -region left:*  -pin_names [ports {eq_*}]
set_io_pin_constraint -region right:* -pin_names [ports {dec_* rpt_*}]

# The AXI4-Lite pins take the north edge on both sides of the clock and reset
# pins, which sit over the column channel so that the clk_core trunk can run
# down between the partition columns.
set clock_lx [expr {$middle_x - 3}]
set clock_ux [expr {$middle_x + 3}]
set_io_pin_constraint -region top:$clock_lx-$clock_ux -pin_names [ports {clk_core clk_cfg rst_core_n rst_cfg_n}]
set_io_pin_constraint -region top:* -pin_names [ports {axi_*}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The pins of chain k share a quarter of the south edge under line k's
# column, and chain 8, which holds the clk_cfg flops, sits with scan_en and
# scan_mode under the column channel.
foreach inst [partition_instances] {
  regexp {(\d)$} [$inst getName] -> line
  set box [$inst getBBox]
  set width [ord::dbu_to_microns [$box dx]]
  set x [expr {[ord::dbu_to_microns [$box xMin]] + $width * ($line % 4 + 0.5) / 4}]
  set_io_pin_constraint -region bottom:[expr {$x - 2}]-[expr {$x + 2}] \
    -pin_names [list scan_in\[$line\] scan_out\[$line\]]
}
set_io_pin_constraint -region bottom:[expr {$middle_x - 3}]-[expr {$middle_x + 3}] \
  -pin_names [ports {scan_en scan_mode scan_in[8] scan_out[8]}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_pin_edges

save_stage 2_pins
