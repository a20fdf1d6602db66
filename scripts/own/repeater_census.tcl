# =============================================================================
# repeater_census.tcl: top-level repeaters by net class
# =============================================================================

set kit_dir     $::env(KIT_DIR)
set layout      $::env(CENSUS_LAYOUT)
set sdc_file    $::env(CENSUS_SDC)
set output_file $::env(CENSUS_OUT)

proc census_failed {message} {
  puts "CENSUS FAIL $message"
  exit 1
}

foreach file [list $layout $sdc_file $kit_dir/setRC.tcl] {
  if {![file isfile $file] || [file size $file] == 0} {
    census_failed "$file is missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A database carries its own technology and cells, so LEFs are read for a DEF
# alone.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc lookup {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# -----------------------------------------------------------------------------
# Floorplan areas
# -----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  census_failed "no partition instances in $layout"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set regions {}
set region_names {}
foreach region [$block getRegions] {
  set name [string map {_ { }} [$region getName]]
  lappend region_names $name
  foreach box [$region getBoundaries] {
    lappend regions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The column channel lies between the two partition columns and the row
# channels between the partition rows.
set west_edge_max 0
set east_edge_min [[$block getDieArea] xMax]
set row_bottoms {}
set row_tops {}
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
foreach inst $partitions {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
    set west_edge_max [expr {max($west_edge_max, [$box xMax])}]
  } else {
    set east_edge_min [expr {min($east_edge_min, [$box xMin])}]
  }
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops    [lsort -integer -unique $row_tops]

proc area_of {point} {
  lassign $point x y
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  foreach inst $::partitions {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "over partition"
    }
  }

  # Rows between a region and the partitions beside it belong to the region.
  set reach $::dbu
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $name
    }
  }
  if {$x > $::west_edge_max && $x < $::east_edge_min} {
    return "column channel"
  }
  if {$y < [lindex $::row_bottoms 0]} {
    return "south strip"
  }
  for {set row 0} {$row < [llength $::row_tops] - 1} {incr row} {
    if {$y >= [lindex $::row_tops $row] && $y <= [lindex $::row_bottoms [expr {$row + 1}]]} {
      return "row channel $row/[expr {$row + 1}]"
    }
  }
  return "core edge"
}

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------
# A repeater is a buffer or inverter of one input and one output whose name
# is one that the flow gives to inserted cells. Synthesized inverters and the
# logic that repair rebuilds (remap*) keep to the logic.
set repeater_origins {
  rebuffer   {Net buffering}          {rebuffer*}
  design     {Slew and length repair} {max_length* load_slew* fanout* max_cap* wire* split*}
  port       {Port buffers}           {input* output*}
  hold       {Hold buffers}           {hold*}
  clock      {Clock tree}             {clkbuf* clkload* cts_* cfg_delay*}
}
set repeater_masters {BUF* INV* HB* CKINV*}

proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

array set origin_of {}
array set repeater_area {}
set repeater_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set origin ""
  foreach {key label patterns} $repeater_origins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set origin $key
        break
      }
    }
    if {$origin ne ""} {
      break
    }
  }
  if {$origin eq ""} {
    continue
  }
  set matched 0
  foreach pattern $repeater_masters {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  if {!$matched || ![single_stage $master]} {
    continue
  }
  set origin_of($inst) $origin
  set repeater_area($inst) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr repeater_total
}
if {$repeater_total == 0} {
  census_failed "no repeaters in $layout"
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Routed or placed
# -----------------------------------------------------------------------------
# The routed database gives each net's wire. A placed one has none, so each
# segment is then estimated from its pins, by a rectilinear spanning tree (at
# most 1.5 times the Steiner tree) and by its half perimeter.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$wired_nets > $signal_nets / 2}]
set mode [expr {$routed ? "routed" : "placed"}]

set layers {M1 M2 M3 M4 M5 M6 M7}
set wire_shapes [odb::dbWireShapeItr]
set wire_shape  [odb::dbShape]

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre $bterm]
  }
  return $points
}

proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set best {}
  for {set i 1} {$i < $count} {incr i} {
    lappend best [distance [lindex $points 0] [lindex $points $i]]
  }
  set left [lrange $points 1 end]
  set total 0
  while {[llength $left] > 0} {
    set index 0
    set nearest [lindex $best 0]
    for {set i 1} {$i < [llength $best]} {incr i} {
      if {[lindex $best $i] < $nearest} {
        set nearest [lindex $best $i]
        set index $i
      }
    }
    incr total $nearest
    set joined [lindex $left $index]
    set left [lreplace $left $index $index]
    set best [lreplace $best $index $index]
    for {set i 0} {$i < [llength $left]} {incr i} {
      set reach [distance $joined [lindex $left $i]]
      if {$reach < [lindex $best $i]} {
        lset best $i $reach
      }
    }
  }
  return $total
}

proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Length of one net in um, with the routed length of each layer
proc net_length {net} {
  set result [dict create total 0.0 hpwl 0.0]
  if {!$::routed} {
    set points [pin_points $net]
    if {[llength $points] >= 2} {
      dict set result total [um [spanning_length $points]]
      dict set result hpwl [um [half_perimeter $points]]
    }
    return $result
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  dict set result total [um [$wire getLength]]

  # A segment's box runs half a width past each end, so its length is the
  # long side less the short one.
  set shapes $::wire_shapes
  set shape $::wire_shape
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [um [expr {abs([$shape getDX] - [$shape getDY])}]]
    dict set result layer,$layer [expr {[lookup $result layer,$layer] + $length}]
  }
  return $result
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Partition pins name the class of every net that reaches them. The other
# classes follow from the ports, the scan pins of flops and the regions.
set class_order {clock ingress merge access scan reset enable port margin other}
array set class_label {
  clock   {Clock}
  ingress {Ingress to partitions}
  merge   {Partitions to merges}
  access  {Access bus}
  scan    {Scan}
  reset   {Resets}
  enable  {Clock enables}
  port    {Ports to margin registers}
  margin  {Within one margin}
  other   {Other}
}
set pin_classes {
  ingress {tone_*}
  merge   {dec_* rpt_*}
  access  {acc_* held_update busy}
  scan    {scan_*}
  reset   {rst_n}
  clock   {clk_*}
}

proc pin_class {name} {
  foreach {class patterns} $::pin_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

set partition_master [[lindex $partitions 0] getMaster]
array set prefixes_of {}
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[.*$} [$mterm getName] {} prefix
  set class [pin_class $prefix]
  if {![info exists prefixes_of($class)] || $prefix ni $prefixes_of($class)} {
    lappend prefixes_of($class) $prefix
  }
}

# Endpoint records: kind (partition, port, cell), name, pin, point, area
proc iterm_endpoint {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set point [centre $iterm]
  if {[$master isBlock]} {
    regsub {\[.*$} $pin {} prefix
    return [list partition [$inst getName] $prefix $point [area_of $point] [$master getName]]
  }
  return [list cell [$inst getName] $pin $point [area_of [centre $inst]] [$master getName]]
}

proc bterm_endpoint {bterm} {
  set point [centre $bterm]
  return [list port [$bterm getName] [$bterm getName] $point [area_of $point] port]
}

proc is_reset_source {name} {
  return [regexp {^u_(rst_pipe|core_rst_sync|cfg_rst_sync)\.} $name]
}

# 1 where every input of a gate comes, through repeaters and further such
# gates, from a reset source or scan_mode and at least one from a reset
# source; 0 where scan_mode alone feeds it; -1 otherwise
proc reset_cone {inst depth} {
  set master [$inst getMaster]
  if {$depth == 0 || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    return -1
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq ""} {
        return -1
      }
      lassign $driver kind object
      if {$kind eq "bterm"} {
        break
      }
      if {![info exists ::origin_of([$object getInst])]} {
        break
      }
      set net [repeater_input [$object getInst]]
    }
    if {$kind eq "bterm"} {
      if {[string match rst_* [$object getName]]} {
        set found 1
      } elseif {[$object getName] ne "scan_mode"} {
        return -1
      }
    } elseif {[is_reset_source [[$object getInst] getName]]} {
      set found 1
    } else {
      set upstream [reset_cone [$object getInst] [expr {$depth - 1}]]
      if {$upstream < 0} {
        return -1
      }
      set found [expr {$found || $upstream}]
    }
  }
  return $found
}

proc classify {root loads clock_repeaters} {
  if {$clock_repeaters > 0} {
    return clock
  }
  set ends [linsert $loads 0 $root]

  # Partition pins
  set found {}
  foreach end $ends {
    lassign $end kind name pin
    if {$kind eq "partition"} {
      set class [pin_class $pin]
      if {$class ni $found} {
        lappend found $class
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  if {[llength $found] > 1} {
    return other
  }

  # Clock pins and enables of clock gates
  foreach end $ends {
    lassign $end kind name pin point area master
    if {$kind eq "cell" && $pin eq "CLK"} {
      return clock
    }
    if {$kind eq "port" && [string match clk_* $name]} {
      return clock
    }
  }
  foreach end $loads {
    lassign $end kind name pin point area master
    if {$kind eq "cell" && [string match ICG* $master] && $pin eq "ENA"} {
      return enable
    }
  }

  # Scan: scan ports, or loads that are all scan pins of flops
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "port" && [string match scan_* $name]} {
      return scan
    }
  }
  set scan_only 1
  foreach end $loads {
    lassign $end kind name pin point area master
    if {!($kind eq "cell" && [string match SDF* $master] && $pin in {SI SE})} {
      set scan_only 0
    }
  }
  if {$scan_only && [llength $loads] > 0} {
    return scan
  }

  # A flop output that also starts a chain link: the loads away from its own
  # area are all scan pins.
  set far 0
  set far_scan 1
  foreach end $loads {
    lassign $end kind name pin point area master
    if {$area ne [lindex $root 4]} {
      incr far
      if {!($kind eq "cell" && [string match SDF* $master] && $pin in {SI SE})} {
        set far_scan 0
      }
    }
  }
  if {$far > 0 && $far_scan} {
    return scan
  }

  # Resets: reset ports, the reset synchronizers and pipeline, and the gates
  # that combine their outputs with scan_mode
  lassign $root kind name
  if {($kind eq "port" && [string match rst_* $name])
      || ($kind eq "cell" && ([is_reset_source $name] || [reset_cone [$::block findInst $name] 3] == 1))} {
    return reset
  }

  # Ports and margins
  set areas {}
  set has_port 0
  foreach end $ends {
    lassign $end kind name pin point area
    if {$kind eq "port"} {
      set has_port 1
    } elseif {$area ni $areas} {
      lappend areas $area
    }
  }
  if {[llength $areas] == 1 && [lindex $areas 0] in $::region_names} {
    return [expr {$has_port ? "port" : "margin"}]
  }
  return other
}

# -----------------------------------------------------------------------------
# Wire reference
# -----------------------------------------------------------------------------
# Layer resistance (kohm/um) and capacitance (fF/um) of the kit
set layer_rc {}
set stream [open $kit_dir/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set estimate_rc [list $r $c]
  }
}
close $stream
foreach layer {M2 M3 M4 M5 M6 M7} {
  if {![dict exists $layer_rc $layer]} {
    census_failed "no set_layer_rc line for $layer in $kit_dir/setRC.tcl"
  }
}

# Repeater figures from the slow Liberty
set liberty [lindex [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]
if {$liberty eq ""} {
  census_failed "no slow INVBUF Liberty in $kit_dir/lib/NLDM"
}
set stream [open $liberty rb]
if {[file extension $liberty] eq ".gz"} {
  zlib push gunzip $stream
}
set text [read $stream]
close $stream

if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> library_slew_limit]} {
  census_failed "no default_max_transition in $liberty"
}

# The tightest of the constraint's limit, the library default and the
# repeaters' own input limits holds.
set sdc_slew_limit ""
set stream [open $sdc_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)} $line -> value]} {
    set sdc_slew_limit [expr {$sdc_slew_limit eq "" ? $value : min($sdc_slew_limit, $value)}]
  }
}
close $stream

# Straight-line fit of one table row (ps against fF) at the given input slew
proc table_fit {cell_text table slew} {
  set pattern [string map [list TABLE $table] {TABLE \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}]
  if {![regexp $pattern $cell_text -> slews loads values]} {
    census_failed "no $table table"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set rows [regexp -all -inline {"[^"]*"} $values]
  set row [lsearch -exact -real $slews $slew]
  if {$row < 0} {
    census_failed "no input slew of $slew ps in the $table table"
  }
  set ys [split [string map {"\"" "" " " ""} [lindex $rows $row]] ,]
  set count [llength $loads]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach x $loads y $ys {
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set slope [expr {($count * $sxy - $sx * $sy) / ($count * $sxx - $sx * $sx)}]
  return [list [expr {($sy - $slope * $sx) / $count}] $slope]
}

# Rise and fall are averaged. The fit is taken at an input slew of 80 ps,
# near what a repeater sees on a wire of its optimum length.
set fit_slew 80
set pin_slew_limits {}
foreach cell {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    census_failed "no cell $cell in $liberty"
  }
  set end [string first "  cell (" $text [expr {$start + 1}]]
  set cell_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pin_start [string first "pin (A)" $cell_text]
  set pin_text [string range $cell_text $pin_start [string first "\}" $cell_text $pin_start]]
  if {$pin_start < 0 || ![regexp {\scapacitance\s*:\s*([0-9.]+)} $pin_text -> input_cap]} {
    census_failed "no input capacitance of $cell"
  }
  if {[regexp {\smax_transition\s*:\s*([0-9.]+)} $pin_text -> pin_limit]} {
    lappend pin_slew_limits $pin_limit
  }
  lassign [table_fit $cell_text cell_rise $fit_slew] rise_delay rise_r
  lassign [table_fit $cell_text cell_fall $fit_slew] fall_delay fall_r
  lassign [table_fit $cell_text rise_transition $fit_slew] rise_slew rise_k
  lassign [table_fit $cell_text fall_transition $fit_slew] fall_slew fall_k
  dict set buffer $cell [dict create \
    cin   $input_cap \
    t0    [expr {($rise_delay + $fall_delay) / 2}] \
    rd    [expr {($rise_r + $fall_r) / 2}] \
    ks_max [expr {max($rise_k, $fall_k)}] \
    s0_max [expr {max($rise_slew, $fall_slew)}]]
}
set slew_limit [tcl::mathfunc::min $library_slew_limit {*}$pin_slew_limits {*}$sdc_slew_limit]

# Far-end slew of a wire of length L (um) driven by one repeater into the
# input of another of the same size. The driver's slew (worse edge) and the
# wire's own, 2.2 times its Elmore constant for 10 to 90%, add as squares.
proc far_slew {cell r c length} {
  set b [dict get $::buffer $cell]
  set load [expr {$c * $length + [dict get $b cin]}]
  set drive [expr {[dict get $b s0_max] + [dict get $b ks_max] * $load}]
  set elmore [expr {$r * $length * ($c * $length / 2 + [dict get $b cin])}]
  return [expr {sqrt($drive * $drive + pow(2.2 * $elmore, 2))}]
}

proc slew_length {cell r c limit} {
  if {[far_slew $cell $r $c 0] >= $limit} {
    return 0
  }
  set low 0.0
  set high 10000.0
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[far_slew $cell $r $c $middle] <= $limit} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $low
}

# Stage delay t0 + Rd (cL + Cin) + rL (cL/2 + Cin) per unit length is least
# at L = sqrt(2 (t0 + Rd Cin) / rc).
proc optimum {cell r c} {
  set b [dict get $::buffer $cell]
  set fixed [expr {[dict get $b t0] + [dict get $b rd] * [dict get $b cin]}]
  set length [expr {sqrt(2 * $fixed / ($r * $c))}]
  set per_um [expr {$fixed / $length + [dict get $b rd] * $c + $r * [dict get $b cin] + $r * $c * $length / 2}]
  return [list $length $per_um]
}

# The census sets each net against the BUFx4 optimum of its layers, or of the
# estimate's wire where nothing is routed.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set optimum_length($layer) [lindex [optimum BUFx4_ASAP7_75t_R {*}[dict get $layer_rc $layer]] 0]
}
set optimum_length(M1) $optimum_length(M2)
if {!$routed} {
  if {![info exists estimate_rc]} {
    census_failed "no set_wire_rc -signal line in $kit_dir/setRC.tcl"
  }
  set optimum_length(estimate) [lindex [optimum BUFx4_ASAP7_75t_R {*}$estimate_rc] 0]
}

# -----------------------------------------------------------------------------
# Logical nets
# -----------------------------------------------------------------------------
# A logical net starts at a driver that is not a repeater (a cell, a partition
# output or an input port) and runs through its tree of repeaters to the
# loads that are not repeaters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

foreach class $class_order {
  foreach key {nets buffered repeaters optimal area wire hpwl distance_sum distance_max depth_max channel segments} {
    set total($class,$key) 0
  }
  foreach layer $layers {
    set total($class,layer,$layer) 0.0
  }
  set segment_lengths($class) {}
}
array set origin_count {}
array set area_count {}
set logical_nets {}
set counted_repeaters 0

# Every buffered logical net, one a line, where CENSUS_NETS names a file
set net_list ""
if {[info exists ::env(CENSUS_NETS)] && $::env(CENSUS_NETS) ne ""} {
  set net_list [open $::env(CENSUS_NETS) w]
  puts $net_list [join [list class driver place loads distance_um wire_um repeaters depth area_um2 \
    [join [lmap layer $layers {string cat $layer _um}] ,] masters loads_by_place optimal] \t]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  lassign $driver kind object
  if {$kind eq "iterm" && [info exists origin_of([$object getInst])]} {
    continue
  }
  set root [expr {$kind eq "iterm" ? [iterm_endpoint $object] : [bterm_endpoint $object]}]

  # Walk the tree, noting each repeater's depth below the root
  set loads {}
  set repeaters {}
  set segments {}
  set depth_max 0
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] segment depth
    set pending [lrange $pending 0 end-1]
    lappend segments [list $segment $depth]
    foreach iterm [$segment getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists origin_of($inst)]} {
        lappend repeaters $inst
        set depth_max [expr {max($depth_max, $depth + 1)}]
        set next [repeater_output $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$depth + 1}]]
        }
      } else {
        lappend loads [iterm_endpoint $iterm]
      }
    }
    foreach bterm [$segment getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [bterm_endpoint $bterm]
      }
    }
  }
  if {[llength $loads] == 0 && [llength $repeaters] == 0} {
    continue
  }

  set clock_repeaters 0
  foreach inst $repeaters {
    if {$origin_of($inst) eq "clock"} {
      incr clock_repeaters
    }
  }
  set class [classify $root $loads $clock_repeaters]

  # Figures of this logical net
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, [distance [lindex $root 3] [lindex $load 3]])}]
  }
  set reach [um $reach]
  set wire 0.0
  set hpwl 0.0
  set by_layer [dict create]
  foreach item $segments {
    lassign $item segment depth
    set length [net_length $segment]
    set wire [expr {$wire + [dict get $length total]}]
    set hpwl [expr {$hpwl + [dict get $length hpwl]}]
    foreach layer $layers {
      dict set by_layer $layer [expr {[lookup $by_layer $layer] + [lookup $length layer,$layer]}]
      set total($class,layer,$layer) [expr {$total($class,layer,$layer) + [lookup $length layer,$layer]}]
    }
    if {[llength $repeaters] > 0} {
      lappend segment_lengths($class) [dict get $length total]
    }
  }
  # Repeaters that the wire would take at the optimum spacing
  if {$routed} {
    set spans 0.0
    foreach layer $layers {
      set spans [expr {$spans + [lookup $by_layer $layer] / $optimum_length($layer)}]
    }
  } else {
    set spans [expr {$wire / $optimum_length(estimate)}]
  }
  set optimal [expr {max(0, int(ceil($spans)) - 1)}]
  incr total($class,optimal) $optimal

  set cell_area 0.0
  foreach inst $repeaters {
    set cell_area [expr {$cell_area + $repeater_area($inst)}]
    incr origin_count($class,$origin_of($inst))
    set where [area_of [centre $inst]]
    incr area_count($class,$where)
    set area_seen($where) 1
    if {$where ni $region_names} {
      incr total($class,channel)
    }
  }
  incr counted_repeaters [llength $repeaters]

  incr total($class,nets)
  if {[llength $repeaters] > 0} {
    incr total($class,buffered)
    incr total($class,segments) [llength $segments]
  }
  incr total($class,repeaters) [llength $repeaters]
  set total($class,area)         [expr {$total($class,area) + $cell_area}]
  set total($class,wire)         [expr {$total($class,wire) + $wire}]
  set total($class,hpwl)         [expr {$total($class,hpwl) + $hpwl}]
  set total($class,distance_sum) [expr {$total($class,distance_sum) + $reach}]
  set total($class,distance_max) [expr {max($total($class,distance_max), $reach)}]
  set total($class,depth_max)    [expr {max($total($class,depth_max), $depth_max)}]

  # Dominant layer, for the list of the most buffered nets
  set top_layer "-"
  if {$routed} {
    set top_length 0.0
    foreach layer $layers {
      set length [dict get $by_layer $layer]
      if {$length > $top_length} {
        set top_length $length
        set top_layer "$layer [format %.0f%% [expr {$wire > 0 ? 100.0 * $length / $wire : 0}]]"
      }
    }
  }
  if {[llength $repeaters] > 0} {
    lappend logical_nets [list [llength $repeaters] $class [$net getName] [lindex $root 1]/[lindex $root 2] \
                              [llength $loads] $reach $wire $depth_max $top_layer]
    if {$net_list ne ""} {
      set masters [dict create]
      foreach inst $repeaters {
        regsub {_ASAP7.*$} [[$inst getMaster] getName] {} size
        dict incr masters $size
      }
      set ends [dict create]
      foreach load $loads {
        lassign $load kind name pin point area
        dict incr ends [expr {$kind eq "partition" ? "$name/$pin" : $area}]
      }
      puts $net_list [join [list $class [lindex $root 1]/[lindex $root 2] [lindex $root 4] [llength $loads] \
        [format %.1f $reach] [format %.1f $wire] [llength $repeaters] $depth_max [format %.2f $cell_area] \
        [join [lmap layer $layers {format %.1f [lookup $by_layer $layer]}] ,] \
        [join [lmap {size count} $masters {string cat $size:$count}] ,] \
        [join [lmap {end count} $ends {string cat $end:$count}] ,] $optimal] \t]
    }
  }
}
if {$net_list ne ""} {
  close $net_list
}

# Every repeater belongs to exactly one tree, so the counts must agree.
if {$counted_repeaters != $repeater_total} {
  census_failed "$counted_repeaters repeaters reached from drivers, $repeater_total found by name"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $output_file w]
proc line {{text ""}} {
  puts $::out $text
}
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] " "]
}

line "Level $design, layout $layout"
line "Layout sha256 [lindex [exec sha256sum $layout] 0]"
if {$routed} {
  line "Routed: wire lengths are the database's routed wires ($wired_nets of $signal_nets nets carry one)."
} else {
  line "Placed: no routed wires ($wired_nets of $signal_nets nets carry one), so each segment of a tree is"
  line "estimated from its pins by a rectilinear spanning tree, with the half perimeter beside it. No layers."
}
line "Repeaters: $repeater_total cells, buffers or inverters of one input and one output ([join $repeater_masters {, }])"
line "named as the flow names inserted cells:"
foreach {key label patterns} $repeater_origins {
  line [format "  %-24s %s" $label [join $patterns {, }]]
}
line "A logical net runs from a driver that is not a repeater through its repeater tree to the loads."
line ""

line "Partition pin prefixes by class, from the pins of [$partition_master getName]:"
foreach class $class_order {
  if {[info exists prefixes_of($class)]} {
    line [format "  %-26s %s" $class_label($class) [join $prefixes_of($class) {, }]]
  }
}
line "Nets without a partition pin, in this order: a clock port or CLK pin makes Clock, an ICG enable"
line "Clock enables. A scan port makes Scan, as do loads that are all SI or SE pins, or all such pins"
line "outside the driver's own area (a chain link from a flop whose output also serves its neighbours)."
line "A reset port, a driver in u_rst_pipe, u_core_rst_sync or u_cfg_rst_sync, or a gate fed only by"
line "these and scan_mode makes Resets. Nets wholly in one region are Ports to margin registers when a"
line "port is on them, else Within one margin. The rest is Other."
line ""

# Main table
set widths {26 6 9 8 9 10 8 8 8 8}
set columns "%-26s %6s %9s %8s %9s %10s %8s %8s %8s %8s"
set values  "%-26s %6d %9d %8d %9.1f %10.0f %8.1f %8.1f %8.2f %8d"
line "Repeaters by class. Distance is from the driver to the farthest load, Manhattan."
line [rule $widths]
line [format $columns Class Nets Repeaters "At opt." "Area um2" "Wire um" "Mean um" "Max um" "Per 100" "In chan."]
line [rule $widths]
foreach key {nets repeaters optimal channel area wire} {
  set sum($key) 0
}
foreach class $class_order {
  set nets $total($class,nets)
  if {$nets == 0} {
    continue
  }
  set wire $total($class,wire)
  line [format $values $class_label($class) $nets $total($class,repeaters) $total($class,optimal) \
    $total($class,area) $wire [expr {$total($class,distance_sum) / $nets}] $total($class,distance_max) \
    [expr {$wire > 0 ? 100.0 * $total($class,repeaters) / $wire : 0}] $total($class,channel)]
  foreach key {nets repeaters optimal channel area wire} {
    set sum($key) [expr {$sum($key) + $total($class,$key)}]
  }
}
line [rule $widths]
line [format [string map {%8.1f %8s} $values] Total $sum(nets) $sum(repeaters) $sum(optimal) $sum(area) $sum(wire) \
  "" "" [format %.2f [expr {$sum(wire) > 0 ? 100.0 * $sum(repeaters) / $sum(wire) : 0}]] $sum(channel)]
line [rule $widths]
line "At opt. is what each net's wire would take at the delay-optimal BUFx4 spacing of its layers (table"
line "at the end), ceil(wire / spacing) - 1 a net. Per 100 is repeaters per 100 um of wire. In chan."
line "counts repeaters outside the margins and the north strip."
if {!$routed} {
  line "Wire is the spanning-tree estimate, and At opt. takes the estimate's wire (set_wire_rc -signal)."
  line [format "Half perimeters add up to %.0f um." [tcl::mathop::+ {*}[lmap class $class_order {set total($class,hpwl)}]]]
}
line ""

# Trees and segments
set widths {26 9 11 9 9 11 11}
line "Tree shape by class. Buffered nets hold a repeater, and Depth is the most repeaters between the"
line "driver and a load. Segment lengths are those of the nets within buffered trees."
line [rule $widths]
line [format "%-26s %9s %11s %9s %9s %11s %11s" Class Buffered "Rep./net" "Depth" "Segments" "Median um" "90% um"]
line [rule $widths]
foreach class $class_order {
  if {$total($class,buffered) == 0} {
    continue
  }
  set sorted [lsort -real $segment_lengths($class)]
  set count [llength $sorted]
  set median [expr {$count ? [lindex $sorted [expr {$count / 2}]] : 0}]
  set high   [expr {$count ? [lindex $sorted [expr {int(0.9 * ($count - 1))}]] : 0}]
  line [format "%-26s %9d %11.2f %9d %9d %11.1f %11.1f" $class_label($class) $total($class,buffered) \
    [expr {double($total($class,repeaters)) / $total($class,buffered)}] $total($class,depth_max) \
    $total($class,segments) $median $high]
}
line [rule $widths]
line ""

# Origins
set keys [lmap {key label patterns} $repeater_origins {set key}]
set widths [concat 26 [lrepeat [llength $keys] 10]]
line "Repeaters by class and by the step that named them."
line [rule $widths]
line [format "%-26s [join [lrepeat [llength $keys] %10s] { }]" Class {*}$keys]
line [rule $widths]
foreach class $class_order {
  if {$total($class,repeaters) == 0} {
    continue
  }
  line [format "%-26s [join [lrepeat [llength $keys] %10d] { }]" $class_label($class) \
    {*}[lmap key $keys {expr {[info exists origin_count($class,$key)] ? $origin_count($class,$key) : 0}}]]
}
line [rule $widths]
line ""

# Places
set places [lsort [array names area_seen]]
set widths [concat 26 [lrepeat [llength $places] 10]]
line "Repeaters by class and by where they are placed."
line [rule $widths]
set header [format "%-26s" Class]
foreach place $places {
  append header [format " %10s" [string range [string map {"row channel" "row" "column channel" "column" "margin" "" "strip" ""} $place] 0 9]]
}
line $header
line [rule $widths]
foreach class $class_order {
  if {$total($class,repeaters) == 0} {
    continue
  }
  set row [format "%-26s" $class_label($class)]
  foreach place $places {
    append row [format " %10d" [expr {[info exists area_count($class,$place)] ? $area_count($class,$place) : 0}]]
  }
  line $row
}
line [rule $widths]
line "Places: [join $places {, }]."
line ""

# Layers
if {$routed} {
  set widths [concat 26 [lrepeat [llength $layers] 7]]
  line "Share of each class's routed length by layer."
  line [rule $widths]
  line [format "%-26s [join [lrepeat [llength $layers] %7s] { }]" Class {*}$layers]
  line [rule $widths]
  foreach class $class_order {
    set routed_length 0.0
    foreach layer $layers {
      set routed_length [expr {$routed_length + $total($class,layer,$layer)}]
    }
    if {$total($class,nets) == 0 || $routed_length == 0} {
      continue
    }
    line [format "%-26s [join [lrepeat [llength $layers] %6.1f%%] { }]" $class_label($class) \
      {*}[lmap layer $layers {expr {100.0 * $total($class,layer,$layer) / $routed_length}}]]
  }
  line [rule $widths]
} else {
  line "Layers: none in a placed layout."
}
line ""

# Most buffered nets
set widths {26 40 6 5 9 9 6 9}
line "The 25 logical nets with the most repeaters."
line [rule $widths]
line [format "%-26s %-40s %6s %5s %9s %9s %6s %9s" Class "Driver" Rep. Loads "Dist. um" "Wire um" Depth Layer]
line [rule $widths]
foreach entry [lrange [lsort -integer -decreasing -index 0 [lsort -index 3 $logical_nets]] 0 24] {
  lassign $entry count class name driver loads reach wire depth top_layer
  line [format "%-26s %-40s %6d %5d %9.1f %9.1f %6d %9s" $class_label($class) [string range $driver 0 39] \
    $count $loads $reach $wire $depth $top_layer]
}
line [rule $widths]
line ""

# Reference
line "Wire reference at 1 GHz, SS. Layer r and c from the kit's set_layer_rc lines, repeaters from"
line "[file tail $liberty], fitted over load at an input slew of $fit_slew ps (rise and fall averaged):"
foreach cell [dict keys $buffer] {
  set b [dict get $buffer $cell]
  line [format "  %-20s input %.3f fF, drive %.3f kohm (delay slope), intrinsic %.1f ps, slew %.1f ps + %.3f ps/fF" \
    $cell [dict get $b cin] [dict get $b rd] [dict get $b t0] [dict get $b s0_max] [dict get $b ks_max]]
}
set sdc_text [expr {$sdc_slew_limit eq "" ? "none" : "$sdc_slew_limit ps"}]
line "Slew limit $slew_limit ps, the tightest of set_max_transition in [file tail $sdc_file] ($sdc_text),"
line "the library's default_max_transition ($library_slew_limit ps) and the repeaters' input max_transition\
 ([join [lsort -unique $pin_slew_limits] {, }] ps)."
line "Longest wire: the far-end slew, the driver's slew and 2.2 times the wire's Elmore constant added as"
line "squares, reaches the limit. Optimum spacing: least delay per length, t0 + Rd (cL + Cin) + rL (cL/2 + Cin)."
set widths {22 8 8 10 10 10 10 10 10}
line [rule $widths]
line [format "%-22s %8s %8s %10s %10s %10s %10s %10s %10s" Layer "r ohm/um" "c fF/um" "Slew x2" "Slew x4" \
  "Opt. x4" "ps/mm x4" "Per 100" "Reach 1ns"]
line [format "%-22s %8s %8s %10s %10s %10s %10s %10s %10s" "" "" "" "um" "um" "um" "" "at opt." "um"]
line [rule $widths]
set rows {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  lappend rows $layer [dict get $layer_rc $layer]
}
if {[info exists estimate_rc]} {
  lappend rows "set_wire_rc -signal" $estimate_rc
}
foreach {label rc} $rows {
  lassign $rc r c
  set slew2 [slew_length BUFx2_ASAP7_75t_R $r $c $slew_limit]
  set slew4 [slew_length BUFx4_ASAP7_75t_R $r $c $slew_limit]
  lassign [optimum BUFx4_ASAP7_75t_R $r $c] opt per_um
  line [format "%-22s %8.1f %8.3f %10.0f %10.0f %10.0f %10.1f %10.2f %10.0f" $label [expr {1000 * $r}] $c \
    $slew2 $slew4 $opt [expr {1000 * $per_um}] [expr {100.0 / $opt}] [expr {1000.0 / $per_um}]]
}
line [rule $widths]
line "Slew x2 and x4: longest unbuffered wire between two BUFx2 or two BUFx4. Opt. x4: delay-optimal"
line "BUFx4 spacing, with its delay per mm, repeaters per 100 um and the distance covered in 1 ns."
close $out

puts "CENSUS $design $mode: $repeater_total repeaters on $sum(nets) logical nets, $sum(channel) in channels"
