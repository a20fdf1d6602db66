# =============================================================================
# scan_chains.tcl: scan chains of a routed level and of a scan DEF
# =============================================================================

# A chain is a dict of its name, its start and stop ports, and its elements
# in shift order. An element is a component, its scan input and output pins
# and the flops that it holds: 1 for a scan flop, a chain's length for a
# partition.

# -----------------------------------------------------------------------------
# Scan DEF
# -----------------------------------------------------------------------------
proc read_scan_def {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {\nDESIGN\s+(\S+)\s*;} $text -> design]} {
    error "$file: no DESIGN"
  }
  set first [string first "\nSCANCHAINS " $text]
  set last  [string first "\nEND SCANCHAINS" $text]
  if {$first < 0 || $last < $first
      || ![regexp {^\s*SCANCHAINS\s+(\d+)\s*;(.*)$} [string range $text $first $last] -> count body]} {
    error "$file: no SCANCHAINS section"
  }

  set chains {}
  foreach statement [lrange [split $body ";"] 0 end-1] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
      error "$file: cannot read chain: [string trim $statement]"
    }
    set name [lindex $tokens 1]
    set ends {}
    set elements {}
    set element {}
    set section ""
    set index 2
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      incr index
      if {$token eq "+"} {
        set section [lindex $tokens $index]
        incr index
        if {$section in {START STOP}} {
          if {[lindex $tokens $index] ne "PIN"} {
            error "$file: $name does not $section at a pin"
          }
          dict set ends $section [lindex $tokens [expr {$index + 1}]]
          incr index 2
        } elseif {$section ne "ORDERED"} {
          error "$file: $name has a $section part, which gives no shift order"
        }
        continue
      }
      if {$section ne "ORDERED"} {
        error "$file: $name: $token outside an ORDERED part"
      }
      if {$token eq "("} {
        lassign [lrange $tokens $index [expr {$index + 2}]] key value close
        set field [lsearch -exact {- IN OUT BITS} $key]
        if {$close ne ")" || $field < 1 || [llength $element] == 0} {
          error "$file: $name: cannot read ( $key $value $close"
        }
        lset element $field $value
        incr index 3
        continue
      }
      if {[llength $element] > 0} {
        lappend elements $element
      }
      set element [list $token "" "" 1]
    }
    if {[llength $element] > 0} {
      lappend elements $element
    }
    foreach element $elements {
      lassign $element component in out bits
      if {$in eq "" || $out eq "" || ![string is integer -strict $bits] || $bits < 1} {
        error "$file: $name: $component lacks its pins or bits"
      }
    }
    if {![dict exists $ends START] || ![dict exists $ends STOP]} {
      error "$file: $name lacks its START or STOP pin"
    }
    lappend chains [dict create name $name start [dict get $ends START] stop [dict get $ends STOP] elements $elements]
  }
  if {[llength $chains] != $count} {
    error "$file: SCANCHAINS gives $count chains, the section holds [llength $chains]"
  }
  return [list $design $chains]
}

proc chain_length {chain} {
  set length 0
  foreach element [dict get $chain elements] {
    incr length [lindex $element 3]
  }
  return $length
}

proc write_scan_def {file design chains} {
  set stream [open $file w]
  puts $stream "VERSION 5.8 ;"
  puts $stream "DIVIDERCHAR \"/\" ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DESIGN $design ;"
  puts $stream ""
  puts $stream "SCANCHAINS [llength $chains] ;"
  foreach chain $chains {
    puts $stream "  - [dict get $chain name]"
    puts $stream "    + START PIN [dict get $chain start]"
    puts $stream "    + ORDERED"
    foreach element [dict get $chain elements] {
      lassign $element name in out bits
      set line "      $name ( IN $in ) ( OUT $out )"
      if {$bits != 1} {
        append line " ( BITS $bits )"
      }
      puts $stream $line
    }
    puts $stream "    + STOP PIN [dict get $chain stop] ;"
  }
  puts $stream "END SCANCHAINS"
  puts $stream ""
  puts $stream "END DESIGN"
  close $stream
}

# -----------------------------------------------------------------------------
# Chains of the loaded database
# -----------------------------------------------------------------------------
# Each scan input (a flop's SI, a partition's scan_in pin or a scan_out
# port) is followed back through buffers and inverters to the pin that
# shifts into it. The chains are then walked from the scan_in ports. In
# instances of the partition named, partitions maps each scan_in pin to its
# scan_out pin and chain length.
proc scan_repeater {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]] || [$master isSequential]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc scan_source {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "scan net [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list pin [$inst getName] $pin]
    }
    set input [scan_repeater $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "scan net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), no buffer or inverter"
    }
    set net [$input getNet]
  }
  error "scan path into [$net getName] passes more than 64 buffers"
}

proc trace_scan_chains {partition partitions} {
  set block [ord::get_db_block]
  set next {}
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend sinks [list flop [$inst getName]] [$inst findITerm SI]
    } elseif {[$master getName] eq $partition} {
      dict for {in_pin chain} $partitions {
        set iterm [$inst findITerm $in_pin]
        if {$iterm eq "NULL"} {
          error "partition [$inst getName] has no pin $in_pin"
        }
        lappend sinks [list pin [$inst getName] $in_pin] $iterm
      }
    }
  }
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]] $bterm
    } elseif {[string match {scan_in\[*\]} [$bterm getName]]} {
      lappend starts [$bterm getName]
    }
  }

  foreach {sink term} $sinks {
    if {[$term getNet] eq "NULL"} {
      error "scan input [join [lrange $sink 1 end] /] is unconnected"
    }
    set source [scan_source [$term getNet]]
    if {[dict exists $next $source]} {
      error "[join [lrange $source 1 end] /] shifts into both [join [lrange [dict get $next $source] 1 end] /]\
             and [join [lrange $sink 1 end] /]"
    }
    dict set next $source $sink
  }

  set chains {}
  set visited {}
  foreach start [lsort -dictionary $starts] {
    regexp {\[(\d+)\]} $start -> index
    set chain [dict create name chain_$index start $start stop "" elements {}]
    set source [list port $start]
    while {[dict get $chain stop] eq ""} {
      if {![dict exists $next $source]} {
        error "the chain from $start ends at [join [lrange $source 1 end] /], which shifts into nothing"
      }
      set sink [dict get $next $source]
      switch -- [lindex $sink 0] {
        flop {
          set name [lindex $sink 1]
          if {[dict exists $visited $name]} {
            error "the chain from $start meets $name a second time"
          }
          dict set visited $name 1
          dict lappend chain elements [list $name SI QN 1]
          set source [list flop $name]
        }
        pin {
          lassign $sink kind inst in_pin
          lassign [dict get $partitions $in_pin] out_pin length
          if {[dict exists $visited $inst/$in_pin]} {
            error "the chain from $start meets $inst/$in_pin a second time"
          }
          dict set visited $inst/$in_pin 1
          dict lappend chain elements [list $inst $in_pin $out_pin $length]
          set source [list pin $inst $out_pin]
        }
        port {
          dict set chain stop [lindex $sink 1]
        }
      }
    }
    lappend chains $chain
  }

  set missed {}
  foreach {sink term} $sinks {
    set name [join [lrange $sink 1 end] /]
    if {[lindex $sink 0] ne "port" && ![dict exists $visited $name]} {
      lappend missed $name
    }
  }
  if {[llength $missed] > 0} {
    error "[llength $missed] scan flops or partition chains lie on no chain, the first [lindex $missed 0]"
  }
  return $chains
}
