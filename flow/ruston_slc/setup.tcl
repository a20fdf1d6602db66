# =============================================================================
# setup.tcl: libraries, design loading and stage checks
# =============================================================================

set_thread_count $::env(THREADS)

set kit_dir    $::env(KIT_DIR)
set stage_dir  $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $stage_dir $report_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so that its units (ps, fF) rule. SLVT is read so that
# repair may use it, within the share that the specification allows. With
# CORNERS set (slow fast) every corner reads its own cells and partition
# model, so that repair sees both at once. Without it the slow corner alone is
# read.
set corner_suffix {slow SS typical TT fast FF}
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  set corners $::env(CORNERS)
} else {
  set corners slow
}
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  set corner_option [expr {[info exists ::env(CORNERS)] ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
    }
  }
  read_liberty {*}$corner_option $::env(PARTITION_VIEWS)/slc_line_[string tolower $suffix].lib
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_VIEWS)/slc_line.lef

# -----------------------------------------------------------------------------
# Stage procedures
# -----------------------------------------------------------------------------
proc stage_failed {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

proc load_stage {stage} {
  read_db $::stage_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::stage_dir/$stage.odb
}

# Timing for the layout stages. Scan enable and test mode are left free, so
# that repair also sees the shift paths and buffers scan_en.
proc load_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  source $::kit_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops grid analysis.
  # These are the extraction rules' sheet values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_*}
  source $::env(TOP_SETTINGS)
}

# Centre of an instance, pin or port, and the Manhattan distance of two
# points, in database units
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cell area over the row area of each region, taps and endcaps included and
# fill left out
proc report_region_density {file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream [format "%-14s %8s %10s %10s %8s" Region Cells "Cells um2" "Rows um2" Density]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match -nocase *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
      }
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]
          && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$inst_box dx]] * [ord::dbu_to_microns [$inst_box dy]]}]
        incr cells
      }
    }
    set row_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set width  [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
      set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
      }
    }
    puts $stream [format "%-14s %8d %10.1f %10.1f %7.1f%%" [$region getName] $cells $cell_area $row_area \
      [expr {100.0 * $cell_area / max($row_area, 1.0)}]]
  }
  close $stream
  puts [exec cat $file]
}

source [file join [file dirname [info script]] checks.tcl]

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "slc_line"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Repair and clock buffers join no region, so the placer keeps them out of
# the margins and the north strip, and they crowd the channel ends beside
# them. A free cell within reach of a region joins it when every grouped cell
# that it connects to belongs to that region. Partitions and other free cells
# do not count, so that repeaters along a channel stay where they are.
proc join_regions {reach {pattern *}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]
        || ![string match $pattern [$inst getName]] || [string match clkbuf* [$inst getName]]} {
      continue
    }
    set target ""
    set mixed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {[$other getInst] eq $inst || $group eq "NULL"} {
          continue
        }
        if {$target eq ""} {
          set target $group
        } elseif {[$group getName] ne [$target getName]} {
          set mixed 1
        }
      }
    }
    if {$target eq "" || $mixed} {
      continue
    }
    set region [lindex [[$target getRegion] getBoundaries] 0]
    lassign [centre $inst] x y
    set dx [expr {max([$region xMin] - $x, $x - [$region xMax], 0)}]
    set dy [expr {max([$region yMin] - $y, $y - [$region yMax], 0)}]
    if {$dx + $dy <= $reach} {
      $target addInst $inst
      incr joined
    }
  }
  puts "Cells joined to a region: $joined"
}

# Routed timing takes OpenROAD's extraction of a DEF, the one that sign-off
# runs, with this session's cut resistances. The router's own extraction cuts
# wires into pieces of about 50 ohm and spreads their coupling along them,
# while sign-off's keeps each straight run as one resistor and hangs its
# coupling at the far end. On the top's long M6 and M7 clock wires the
# router's extraction read the clock 17.6 ps early on average.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc annotate_extraction {spef} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  foreach layer {V1 V2 V3 V4 V5 V6} {
    if {![dict exists $cuts $layer] || [dict get $cuts $layer] <= 0} {
      stage_failed "cut layer $layer has no resistance for extraction"
    }
  }

  set def [file rootname $spef].def
  write_def $def
  file delete $spef
  set ::env(EXTRACT_DEF)     $def
  set ::env(EXTRACT_SPEF)    $spef
  set ::env(CUT_RESISTANCES) $cuts
  set log [file rootname $spef]_extract.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::extract_script > $log 2>@1}]
      || ![file isfile $spef] || [file size $spef] == 0} {
    error "OpenROAD extraction failed, see $log"
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
