# =============================================================================
# power.tcl: M1 to M9 grid and partition hook-up
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails reach M5 straps in the margins and channels, and these reach the M8
# and M9 mesh through stacked vias. The top has no M6 straps, so that every
# horizontal track of a channel is left to the east-west buses. The stacks
# take the same 78 nm cut pitch as the partition hook-up below. M8 runs at
# 5.4 um, so that even the 2.16 um south strip is crossed by both nets. The
# M9 straps are the top's supply pins, on which the flip-chip bumps land.
# Each stack keeps to 7 rows of cuts, because its M6 landing is a horizontal
# layer's shape no more than 640 nm tall, and 20 rows across the 1.6 um M8
# strap broke that rule at every stack.
# The M5 pairs sit 3.2 um into their pitch, clear of the partitions' M7
# straps in both columns, because a stack that meets an M7 strap where it
# overhangs into a channel lays its V7 cuts over the strap's own.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 3.2

# Margin pairs
# The 10.8 um pitch leaves one pair in each 12 um margin, at its outer edge,
# and the rails carried the clock leaf buffers' current 9 um from the
# partition edge to it. A second pair 1.5 um outside each column's outer
# edge feeds those rails from both ends. Offsets count from the core's
# corner to the first strap's centre.
set column_west_edge 1e9
set column_east_edge 0
foreach inst [partition_instances] {
  set box [$inst getBBox]
  set column_west_edge [expr {min($column_west_edge, [ord::dbu_to_microns [$box xMin]])}]
  set column_east_edge [expr {max($column_east_edge, [ord::dbu_to_microns [$box xMax]])}]
}
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set margin_pair_west [expr {$column_west_edge - 1.74 - $core_x}]
set margin_pair_east [expr {$column_east_edge + 1.5  - $core_x}]
puts [format "Margin pairs at %.3f and %.3f um" [expr {$margin_pair_west + $core_x}] [expr {$margin_pair_east + $core_x}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 \
  -pitch [expr {$margin_pair_east - $margin_pair_west}] -offset $margin_pair_west
add_pdn_stripe -grid top -layer M8 -width 1.6  -pitch 5.4  -offset 1.0

# M9 under the bumps
# The bumps of each net stand 50 um apart, centred on the outline, with VSS
# 25 um from VDD. A 10 um pitch counted from the die's centre puts two straps
# of its own net under every 16 um pad, 5 um either side of its centre. At
# 10.8 um from the die's corner some pads covered a single strap, and the
# partitions' supply pins dropped 0.15 point more. The grid lays VSS first,
# and scripts/bump_sources.py places the source points by the same rule.
set die_centre [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set m9_offset  [expr {fmod($die_centre - $core_x, 10.0)}]
puts [format "M9 straps from %.3f um" [expr {$core_x + $m9_offset}]]
add_pdn_stripe -grid top -layer M9 -width 1.6  -pitch 10.0 -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# A partition's supply pins are its M6 straps. M7 straps over each partition
# join them to the M8 mesh. The M6 to M7 cuts are spread to 78 nm, because
# the grid's own 34 nm breaks the V6 spacing rule. The top's M5 straps stop
# 0.54 um short of a partition, as its rows do, because a strap that ends on
# the edge shuts in the partition's M5 pins beside it.
define_pdn_grid -name partition -macro -cells slc_line -grid_over_boundary -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_partition_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_power
