# =============================================================================
# floorplan.tcl: outline, partition placements, rows and regions
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design ruston_slc
load_constraints

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
# Channels are drawn 0.1 um under their 10 um limit, because putting a
# partition on the track grid moves it by up to 40 nm.
set site_width     0.054
set row_height     0.270
set west_margin    5.94
set east_margin    8.64
set column_channel 9.9
set row_channel    9.9
set south_strip    2.16
set north_least    4.32
set core_inset     0.54

set partition [[ord::get_db] findMaster slc_line]
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# The outline is twice as wide as it is high. The width follows from two
# partitions side by side, and what the height leaves over four partition rows,
# three row channels and the south strip goes to the north strip, which holds
# the AXI4-Lite logic.
set die_width  [expr {$west_margin + 2 * $partition_width + $column_channel + $east_margin}]
set die_width  [expr {ceil($die_width / (2 * $site_width) - 1e-6) * 2 * $site_width}]
set die_height [expr {round($die_width / 2 / (2 * $row_height)) * 2 * $row_height}]
set north_strip [expr {$die_height - 4 * $partition_height - 3 * $row_channel - $south_strip}]
if {$north_strip < $north_least} {
  stage_failed "rows of $partition_height um leave $north_strip um for the north strip"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site      asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
puts [format "Row channels %.2f um, column channel %.2f um, north strip %.2f um, south strip %.2f um" \
  $row_channel $column_channel $north_strip $south_strip]

# -----------------------------------------------------------------------------
# Partition placements
# -----------------------------------------------------------------------------
# Lines 0 to 3 form the west column and lines 4 to 7 the east one, from south
# to north. A partition whose access pins lie on its upper edge has its logic
# band there, so even rows take it unturned and odd rows mirrored, and each
# pair of rows faces one channel with its bands.
set access_pin [$partition findMTerm acc_valid]
set access_y   [ord::dbu_to_microns [[$access_pin getBBox] yCenter]]
if {$access_y > $partition_height / 2} {
  set row_orients {R0 MX R0 MX}
} else {
  set row_orients {MX R0 MX R0}
}

set partitions [partition_instances]
if {[llength $partitions] != 8} {
  stage_failed "[llength $partitions] partitions, not 8"
}
set column_x [list $west_margin [expr {$west_margin + $partition_width + $column_channel}]]
foreach inst $partitions {
  if {![regexp {^u_line(\d)$} [$inst getName] -> line]} {
    stage_failed "partition [$inst getName] has no line number"
  }
  set column [expr {$line / 4}]
  set row    [expr {$line % 4}]
  set x [lindex $column_x $column]
  set y [expr {$south_strip + $row * ($partition_height + $row_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orients $row]
  $inst setPlacementStatus FIRM
}

# The placer moves each partition onto the track grid, which can widen a
# channel by a few nanometres, so the limit is checked on the result.
check_outline
check_channels 10.0
check_partition_rows

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   0.54 \
  -halo_width_y   0.54

# The column channel carries the clock trunk and the access buses between the
# north strip and the row channels, and cells in it left the router hundreds
# of violations where it meets the north strip. Its rows and taps are removed,
# so that it holds wires alone.
set block        [ord::get_db_block]
set column_lx    [ord::microns_to_dbu [expr {$west_margin + $partition_width}]]
set column_ux    [ord::microns_to_dbu [expr {$west_margin + $partition_width + $column_channel + 0.1}]]
set column_uy    [ord::microns_to_dbu [expr {$die_height - $north_strip + 1.0}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $column_lx && [$box xMax] <= $column_ux && [$box yMax] <= $column_uy} {
    odb::dbInst_destroy $inst
  }
}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_lx && [$box xMax] <= $column_ux && [$box yMax] <= $column_uy} {
    odb::dbRow_destroy $row
    incr cut_rows
  }
}
puts "Column channel: $cut_rows rows removed"

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Each interface's logic is kept beside its pins: the ingress in the west
# margin, both merges in the east margin, and the AXI4-Lite slave with the
# core side of the register crossing in the north strip. Each port gate's
# register joins the logic of its ports. Every clk_cfg register goes to the
# north strip, so that the clk_cfg tree serves it alone. The north strip
# stops at the margins, since sign-off's legality check gives a site where
# two regions overlap to one of them only.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set west_ux [expr {$west_margin - 0.54}]
set east_lx [expr {$die_width - $east_margin + 0.54}]
set north_ly [expr {$die_height - $north_strip + 0.54}]

set regions [list \
  west_margin  [list $core_lx $core_ly $west_ux $core_uy]  {u_ingress.* u_core_port_gate.open_q?0?*} \
  east_margin  [list $east_lx $core_ly $core_ux $core_uy]  {u_dec_merge.* u_rpt_merge.* u_core_port_gate.open_q?1?*} \
  north_strip  [list $west_ux $north_ly $east_lx $core_uy] {u_axi_slave.* u_reg_core.* u_cfg_rst_sync.* u_cfg_port_gate.* u_rst_pipe.cfg_*} \
]
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    stage_failed "region $name matches no cell of $patterns"
  }
}

# Synthesis keeps module names on registers only. A gate joins a region when
# every load of its outputs already belongs to that region, which repeated
# takes in the exclusive fan-in logic of the region's registers.
proc region_of_loads {inst} {
  set target ""
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set group [[$load getInst] getGroup]
      if {$group eq "NULL"} {
        return ""
      }
      if {$target eq ""} {
        set target $group
      } elseif {[$group getName] ne [$target getName]} {
        return ""
      }
      incr loads
    }
  }
  return $target
}

set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"} {
    lappend free $inst
  }
}
set grown 1
while {$grown} {
  set grown 0
  set still_free {}
  foreach inst $free {
    set group [region_of_loads $inst]
    if {$group ne ""} {
      $group addInst $inst
      set grown 1
    } else {
      lappend still_free $inst
    }
  }
  set free $still_free
}

foreach {name box patterns} $regions {
  set group [$block findGroup $name]
  puts [format "Region %-12s %6d cells in %.2f %.2f %.2f %.2f" $name [llength [$group getInsts]] {*}$box]
}
puts "Cells outside the regions: [llength $free]"

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
report_design_area
save_stage 1_floorplan
