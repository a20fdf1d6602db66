# =============================================================================
# place.tcl: timing-driven placement and repair of the top's cells
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
load_stage 5_stitch
load_constraints

set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Region corners
# -----------------------------------------------------------------------------
# The north strip overlaps both margins at the top corners. A cell placed
# there stands in two regions, which sign-off's placement check rejects, so
# the free sites of those corners are blocked. Release 2.0 had placed no
# cell there, and the first top with spares placed two.
set block [ord::get_db_block]
set corner_blockages {}
set corner_low [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
foreach margin {west_margin east_margin} {
  set box [lindex [[$block findRegion $margin] getBoundaries] 0]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $corner_low} {
      continue
    }
    set taken {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst isFixed] && [$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]
          && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    set cursor [expr {max([$box xMin], [$row_box xMin])}]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval low high
      set end [expr {min($low, [$box xMax], [$row_box xMax])}]
      if {$end > $cursor} {
        lappend corner_blockages [odb::dbBlockage_create $block $cursor [$row_box yMin] $end [$row_box yMax]]
      }
      set cursor [expr {max($cursor, $high)}]
    }
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
report_region_density $report_dir/place_start_density.rpt

# The first placement gave the chain order. This one starts from it and weights
# nets by slack.
global_placement -timing_driven -skip_initial_place -density 0.6 -keep_resize_below_overflow 0

# -----------------------------------------------------------------------------
# Ports and design rules
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Spare clusters
# Spares join after the stitch stage and are dont-touch from here on. Those
# of the margins and the north strip join the region's group.
insert_spares [file join [file dirname [info script]] .. common spare_cluster.txt] \
  [file join [file dirname [info script]] spare_sites.txt]
stitch_spare_flops [file join [file dirname [info script]] spare_sites.txt]

repair_design
join_regions 25
detailed_placement
lock_spares

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
join_regions 25
detailed_placement
check_placement -verbose
check_scan_chains
check_pin_edges
check_cfg_registers

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
foreach clock {clk_core clk_cfg} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -to [all_registers -clock $clock -data_pins] -fields {slew cap input_pins} -digits 1 \
    > $report_dir/place_setup_$clock.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1 \
  > $report_dir/place_setup.rpt

# The corners are free again for the clock tree and the later repairs,
# whose cells join no region.
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}
save_stage 6_place
write_def $stage_dir/6_place.def
