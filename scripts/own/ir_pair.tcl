# =============================================================================
# ir_pair.tcl: static IR drop with one enabled macro pair
# =============================================================================

set level       $::env(IR_LEVEL)
set kit_dir     $::env(KIT_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set report_dir  $::env(REPORT_DIR)
set enabled     $::env(IR_ENABLED)
set enabled_w   [expr {$::env(IR_ENABLED_MW) * 1e-3}]
set supply      0.70
set partition   slc_line
set top         ruston_slc
file mkdir $report_dir

set limit(partition) 0.5
set limit(top)       1.5
set limit(total)     2.0

proc ir_failed {message} {
  puts "IRPAIR FAIL $::level: $message"
  exit 1
}

if {$enabled ni {pair all}} {
  ir_failed "IR_ENABLED is $enabled, expected pair or all"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Cell powers come from the power table of each level's last sign-off run,
# which holds the workload's activity. That run must have read the routed DEF
# that stands in the build now.
proc routed_def {level} {
  set def $::layout_root/$level/final/$level.def
  set report $::signoff_dir/$level/report.json
  if {![file isfile $def]} {
    ir_failed "no routed layout $def"
  }
  if {![file isfile $report]} {
    ir_failed "no sign-off report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set hash [lindex [exec sha256sum $def] 0]
  if {![regexp "\"$def\": \"$hash\"" $text]} {
    ir_failed "the sign-off run in $::signoff_dir/$level did not read the current $def"
  }
  return $def
}

proc power_table {level} {
  set path $::signoff_dir/$level/power/instances.tsv
  if {![file isfile $path]} {
    ir_failed "no power table $path"
  }
  set stream [open $path]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    ir_failed "unexpected header in $path"
  }
  set table [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      ir_failed "unparsed line in $path: $line"
    }
    dict set table [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  if {[dict size $table] == 0} {
    ir_failed "empty power table $path"
  }
  return $table
}

# Idle macro: the model's leakage, since an idle macro's clock is gated off
proc macro_leakage_w {} {
  set path $::kit_dir/lib/NLDM/fakeram_256x64.lib
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {leakage_power_unit\s*:\s*"1uW"} $text]
      || ![regexp -line {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage]} {
    ir_failed "no leakage in uW in $path"
  }
  return [expr {$leakage * 1e-6}]
}

proc read_kit {} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::kit_dir/lef/fakeram_256x64.lef
}

# -----------------------------------------------------------------------------
# Layer resistances
# -----------------------------------------------------------------------------
# The kit gives kohm per um of a minimum-width wire and kohm per cut. The
# solver takes ohm per square and ohm per cut. M8 and M9 have no figure in
# the kit and get M7's sheet resistance, as in the sign-off's own analysis.
# The extraction rules' 8.4 and 8.9 ohm/um would give them less.
proc set_resistances {} {
  set tech [ord::get_db_tech]
  set path $::kit_dir/setRC.tcl
  set stream [open $path]
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name kohm_um]} {
      set layer [$tech findLayer $name]
      set width_um [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
      $layer setResistance [expr {$kohm_um * 1000.0 * $width_um}]
      lappend found $name
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
      lappend found $name
    }
  }
  close $stream
  foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$name ni $found} {
      ir_failed "no resistance for $name in $path"
    }
  }
  set sheet [[$tech findLayer M7] getResistance]
  foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $sheet
  }
}

# -----------------------------------------------------------------------------
# Powers and analysis
# -----------------------------------------------------------------------------
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Sets every cell's power from the table, or fails on a cell with none.
# Macros are set by each case.
proc set_cell_powers {table} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master eq "fakeram_256x64"} {
      continue
    } elseif {[dict exists $table $name]} {
      set watts [dict get $table $name]
    } elseif {[physical_only $master]} {
      set watts 0.0
    } else {
      ir_failed "no power for $name"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  return $total
}

# Runs one net and returns its worst drop in percent with its place and
# instance, then the worst drop among the instances named in watch.
proc worst_drop {net stem {sources ""} {watch {}}} {
  set file $::report_dir/$stem.$net.csv
  file delete $file
  if {$sources eq ""} {
    analyze_power_grid -net $net -voltage_file $file
  } else {
    analyze_power_grid -net $net -voltage_file $file -vsrc $sources
  }
  if {![file isfile $file]} {
    ir_failed "no voltage file for $net ($stem)"
  }
  set sign [expr {$net eq "VDD" ? -1 : 1}]
  set offset [expr {$net eq "VDD" ? $::supply : 0}]
  set program {
    NR == 1 { next }
    $6 !~ /^[0-9.eE+-]+$/ { print "BAD", NR; exit }
    { drop = offset + sign * $6; name = $1; gsub(/\\/, "", name) }
    !seen || drop > worst { seen = 1; worst = drop; place = $4 " " $5 " " name }
    name in watch && drop > watched { watched = drop }
    BEGIN { split(names, list, " "); for (i in list) watch[list[i]] = 1; watched = 0 }
    END { if (seen) print worst, place, watched }
  }
  set result [exec awk -F, -v sign=$sign -v offset=$offset -v names=[join $watch " "] $program $file]
  file delete $file
  if {[llength $result] != 5 || ![string is double -strict [lindex $result 0]]} {
    ir_failed "unparsed voltage file for $net ($stem): $result"
  }
  lassign $result worst x y name watched
  return [list [expr {100.0 * $worst / $::supply}] $x $y $name [expr {100.0 * $watched / $::supply}]]
}

proc write_line {stream text} {
  puts $stream $text
  puts $text
}

set idle_w [macro_leakage_w]

# =============================================================================
# Partition alone
# =============================================================================
# Fed along its M6 supply pins, as the top feeds it. Every gain macro is
# paired with every history macro, since the sequencer can enable any two of
# them on one edge. The verdict takes the worst point of every pair, and the
# pair that drops most at its own supply pins is carried to the top.
if {$level eq $partition} {
  set def [routed_def $partition]
  set table [power_table $partition]
  read_kit
  read_def $def
  set_resistances
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  set gain {}
  set history {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    if {![regexp {^u_(gain|hist)\.g_bank\[(\d+)\]} [plain_name $inst] -> table_name bank]} {
      ir_failed "macro [plain_name $inst] belongs to no table"
    }
    lappend [expr {$table_name eq "gain" ? "gain" : "history"}] [list $bank [$inst getName]]
  }
  set gain [lsort -integer -index 0 $gain]
  set history [lsort -integer -index 0 $history]
  if {[llength $gain] != 8 || [llength $history] != 4} {
    ir_failed "[llength $gain] gain and [llength $history] history macros, expected 8 and 4"
  }
  set macros [concat $gain $history]

  set logic_w [set_cell_powers $table]

  if {$enabled eq "all"} {
    set cases [list [list all all]]
  } else {
    set cases {}
    foreach g $gain {
      foreach h $history {
        lappend cases [list $g $h]
      }
    }
  }

  set out [open $report_dir/$partition.txt w]
  write_line $out [format "IDLE_MW    %.4f" [expr {$idle_w * 1e3}]]
  write_line $out [format "LOGIC_MW   %.4f" [expr {$logic_w * 1e3}]]
  set worst {-1}
  set pair_worst {-1}
  foreach case $cases {
    lassign $case g h
    set macro_w 0.0
    set watch {}
    foreach macro $macros {
      set on [expr {$g eq "all" || $macro eq $g || $macro eq $h}]
      set_pdnsim_inst_power -inst [lindex $macro 1] -power [expr {$on ? $enabled_w : $idle_w}]
      set macro_w [expr {$macro_w + ($on ? $enabled_w : $idle_w)}]
      if {$on} {
        lappend watch [string map {\\ {}} [lindex $macro 1]]
      }
    }
    set label [expr {$g eq "all" ? "all" : "gain [lindex $g 0] history [lindex $h 0]"}]
    set vdd [worst_drop VDD $partition "" $watch]
    set vss [worst_drop VSS $partition "" $watch]
    write_line $out [format "PAIR       %-20s VDD %.4f %% VSS %.4f %%, at the pair VDD %.4f %% VSS %.4f %%" \
      $label [lindex $vdd 0] [lindex $vss 0] [lindex $vdd 4] [lindex $vss 4]]
    foreach {net result} [list VDD $vdd VSS $vss] {
      if {[lindex $result 0] > [lindex $worst 0]} {
        set worst [list [lindex $result 0] $net $label {*}[lrange $result 1 3]]
      }
      if {[lindex $result 4] > [lindex $pair_worst 0]} {
        set pair_worst [list [lindex $result 4] $net $label $watch $macro_w]
      }
    }
  }

  # The pair that drops most at its own supply pins stands for the partition
  # at the top.
  lassign $pair_worst pair_drop pair_net pair_label pair_names macro_w
  lassign $worst drop net label x y at
  set power_w [expr {$logic_w + $macro_w}]
  write_line $out [format "WORST      %s, %s %.4f %% at (%s, %s) %s" $label $net $drop $x $y $at]
  write_line $out [format "PAIR_WORST %s, %s %.4f %% at the pair" $pair_label $pair_net $pair_drop]
  write_line $out [format "POWER_MW   %.4f" [expr {$power_w * 1e3}]]
  write_line $out "ENABLED    [expr {$enabled eq "all" ? "all" : $pair_names}]"
  set verdict [expr {$drop <= $limit(partition) ? "PASS" : "FAIL"}]
  write_line $out [format "IRPAIR %s %s: %.3f %% against %.1f %% (%s, %s)" \
    $verdict $partition $drop $limit(partition) $label $net]
  close $out

  # Grid and cells for the top's flat run, which holds one database only
  set block [ord::get_db_block]
  set dump [open $report_dir/$partition.layout w]
  puts $dump [list height [[$block getDieArea] yMax]]
  foreach via [$block getVias] {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $dump [list via [$via getName] $boxes]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set kind block
          if {$via eq "NULL"} {
            set via [$box getTechVia]
            set kind tech
          }
          puts $dump [list cut $net_name $kind [$via getName] {*}[$box getViaXY] $type]
        } else {
          puts $dump [list wire $net_name [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical_only $master]} {
      continue
    }
    set box [$inst getBBox]
    puts $dump [list cell [plain_name $inst] $master [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  close $dump
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# =============================================================================
# Top level
# =============================================================================
if {$level ne $top} {
  ir_failed "unknown level"
}

# The partition's run gives the pair, its state's power and its own drop.
proc partition_result {key} {
  set path $::report_dir/$::partition.txt
  if {![file isfile $path]} {
    ir_failed "no partition result $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key\\s+(.*)\$" $text -> value]} {
    ir_failed "no $key in $path"
  }
  return [string trim $value]
}

set partition_w [expr {[partition_result POWER_MW] * 1e-3}]
set pair        [partition_result ENABLED]
regexp {IRPAIR \S+ slc_line: ([0-9.]+) %} [exec cat $report_dir/$partition.txt] -> partition_drop
if {![info exists partition_drop]} {
  ir_failed "no partition verdict in $report_dir/$partition.txt"
}

# Bump feed points of the sign-off configuration and the files that it
# includes, each a 1.6 um square on the M9 strap of its own net under a pad
proc source_file {net volts} {
  set path signoff/ruston_slc.toml
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[regexp {(?n)^include\s*=\s*\[(.*)\]} $text -> included]} {
    foreach name [regexp -all -inline {"[^"]+"} $included] {
      set name [string trim $name \"]
      if {![file isfile $name]} {
        ir_failed "$path includes $name, which is missing"
      }
      set stream [open $name]
      append text \n [read $stream]
      close $stream
      append path " and $name"
    }
  }
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    ir_failed "no sources.$net in $path"
  }
  set file $::report_dir/$net.vsrc
  set out [open $file w]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(M\d)",\s*([0-9.]+),\s*([0-9.]+)\]} $body] {
    if {$layer ne "M9"} {
      ir_failed "source on $layer, expected M9"
    }
    puts $out "$x, $y, 1.6, $volts"
    incr count
  }
  close $out
  if {$count == 0} {
    ir_failed "no feed points for $net in $path"
  }
  return $file
}

set top_def   [routed_def $top]
set top_table [power_table $top]
set part_table [power_table $partition]
read_kit
read_lef $::env(PARTITION_LEF)
read_def $top_def
set_resistances
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set sources(VDD) [source_file VDD $supply]
set sources(VSS) [source_file VSS 0]
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  ir_failed "[llength $partitions] partitions, expected 8"
}

set out [open $report_dir/$top.txt w]
write_line $out "ENABLED    $pair"
write_line $out [format "PARTITION  %.4f mW each, own drop %.4f %%" [expr {$partition_w * 1e3}] $partition_drop]

# -----------------------------------------------------------------------------
# Top share
# -----------------------------------------------------------------------------
# Each partition draws its state's whole power through its supply pins.
foreach inst $partitions {
  dict set top_table [$inst getName] $partition_w
}
set top_w [set_cell_powers $top_table]
set top_drop -1
foreach net {VDD VSS} {
  set result [worst_drop $net $top $sources($net)]
  write_line $out [format "TOP        %s %.4f %% at (%s, %s) %s" $net {*}[lrange $result 0 3]]
  set top_drop [expr {max($top_drop, [lindex $result 0])}]
}
write_line $out [format "TOP_MW     %.4f" [expr {$top_w * 1e3}]]

# -----------------------------------------------------------------------------
# Flat
# -----------------------------------------------------------------------------
# Every partition's grid and cells are copied into the top from the
# partition run's layout file, and the partitions themselves are removed, so
# the pair draws its current through the partition's own straps and the
# top's stacks above it.
set layout_file $report_dir/$partition.layout
if {![file isfile $layout_file]} {
  ir_failed "no partition layout $layout_file"
}
set stream [open $layout_file]
set layout [split [read $stream] \n]
close $stream
set tech [ord::get_db_tech]
set db [ord::get_db]

set vias [dict create]
foreach line $layout {
  if {[lindex $line 0] eq "height"} {
    set height [lindex $line 1]
  } elseif {[lindex $line 0] eq "via"} {
    set copy [odb::dbVia_create $block "${partition}_[lindex $line 1]"]
    foreach box [lindex $line 2] {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $copy [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    dict set vias [lindex $line 1] $copy
  }
}
if {![info exists height]} {
  ir_failed "no height in $layout_file"
}

# A partition stands as R0 or MX, and MX mirrors its y about its height.
proc place_y {y orient origin_y} {
  return [expr {$orient eq "R0" ? $origin_y + $y : $origin_y + $::height - $y}]
}
set mirror {R0 MX MX R0 MY R180 R180 MY}

set enabled_names [lrange $pair 0 1]
set flat_watch {}
set copied 0
foreach inst $partitions {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    ir_failed "$name stands $orient"
  }
  lassign [$inst getLocation] origin_x origin_y
  set wire(VDD) [odb::dbSWire_create [$block findNet VDD] ROUTED]
  set wire(VSS) [odb::dbSWire_create [$block findNet VSS] ROUTED]

  foreach line $layout {
    switch -- [lindex $line 0] {
      wire {
        lassign $line - net layer x1 y1 x2 y2 type
        set y1 [place_y $y1 $orient $origin_y]
        set y2 [place_y $y2 $orient $origin_y]
        odb::dbSBox_create $wire($net) [$tech findLayer $layer] \
          [expr {$origin_x + $x1}] [expr {min($y1, $y2)}] \
          [expr {$origin_x + $x2}] [expr {max($y1, $y2)}] $type
      }
      cut {
        lassign $line - net kind via_name x y type
        set via [expr {$kind eq "block" ? [dict get $vias $via_name] : [$tech findVia $via_name]}]
        odb::dbSBox_create $wire($net) $via [expr {$origin_x + $x}] [place_y $y $orient $origin_y] $type
      }
      cell {
        lassign $line - key master_name cell_orient x1 y1 x2 y2
        if {[string match *u_macro $key]} {
          set on [expr {$key in $enabled_names || $pair eq "all"}]
          set watts [expr {$on ? $enabled_w : $idle_w}]
          if {$on} {
            lappend flat_watch "$name.$key"
          }
        } elseif {[dict exists $part_table $key]} {
          set watts [dict get $part_table $key]
        } else {
          ir_failed "no power for $key"
        }
        if {$watts == 0} {
          continue
        }
        set copy [odb::dbInst_create $block [$db findMaster $master_name] "$name.$key"]
        if {$orient eq "MX"} {
          set cell_orient [dict get $mirror $cell_orient]
        }
        $copy setOrient $cell_orient
        set y1 [place_y $y1 $orient $origin_y]
        set y2 [place_y $y2 $orient $origin_y]
        $copy setLocation [expr {$origin_x + $x1}] [expr {min($y1, $y2)}]
        $copy setPlacementStatus PLACED
        foreach term [$copy getITerms] {
          set type [[$term getMTerm] getSigType]
          if {$type eq "POWER"} {
            $term connect [$block findNet VDD]
          } elseif {$type eq "GROUND"} {
            $term connect [$block findNet VSS]
          }
        }
        set_pdnsim_inst_power -inst [$copy getName] -power $watts
        incr copied
      }
    }
  }
  odb::dbInst_destroy $inst
}
write_line $out "FLAT_CELLS $copied"

set flat_drop -1
foreach net {VDD VSS} {
  set result [worst_drop $net flat $sources($net) $flat_watch]
  write_line $out [format "FLAT       %s %.4f %% at (%s, %s) %s, at the pairs %.4f %%" $net {*}$result]
  set flat_drop [expr {max($flat_drop, [lindex $result 0])}]
}

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------
set sum [expr {$partition_drop + $top_drop}]
set status 0
foreach {what drop share} [list top $top_drop $limit(top) sum $sum $limit(total) flat $flat_drop $limit(total)] {
  set verdict [expr {$drop <= $share ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  write_line $out [format "IRPAIR %s %s %s: %.3f %% against %.1f %%" $verdict $top $what $drop $share]
}
close $out
exit $status
