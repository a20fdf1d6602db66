# ===========================================================================
# eco_pilot_logic.tcl: pilot-only tracking change to the slc_line netlist
# ===========================================================================

# Sourced by the layout ECO on the routed partition and by the netlist ECO on
# the synthesized one, which provide note and stage_failed.

set placed [expr {[llength [[block] getRows]] > 0}]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# Registers keep their RTL names from synthesis, with escaped brackets and a
# suffix for the flip-flop kind.
set registers [dict create]
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_seq\.[^$]+)\$} $name -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers u_seq.$name]} {
    stage_failed "register u_seq.$name not found"
  }
  return [dict get $::registers u_seq.$name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stage_failed "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_is {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Follows a net back through buffers and inverters to the register or the
# port that drives it, and counts the inversions, QN included.
proc trace_back {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[$bterm getName] $inversions]
      }
    }
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return [list NULL $inversions]
    }
    if {[[$inst getMaster] isSequential]} {
      return [list $inst [expr {$inversions + 1}]]
    }
    if {[master_is $inst INV*]} {
      incr inversions
    } elseif {![master_is $inst BUF*]} {
      return [list NULL $inversions]
    }
    set net [pin_net $inst A]
  }
}

# A register holds the true value when the port that it feeds, or the port
# that feeds it, lies an even number of inversions away.
proc check_true_polarity {origin inversions what} {
  if {$origin eq "NULL" || $inversions % 2 != 0} {
    stage_failed "$what does not hold its value in true polarity"
  }
}

# ---------------------------------------------------------------------------
# Registers that the change reads and writes
# ---------------------------------------------------------------------------

# Every flip-flop gives QN alone, so the decode reads inverted outputs.
set state_n(0)  [pin_net [register {access_state[0]}] QN]
set state_n(1)  [pin_net [register {access_state[1]}] QN]
set state_n(2)  [pin_net [register {access_state[2]}] QN]
set offset_n(0) [pin_net [register {access_index[0]}] QN]
set offset_n(1) [pin_net [register {access_index[1]}] QN]
set offset_n(2) [pin_net [register {access_index[2]}] QN]
set write_n     [pin_net [register access_write] QN]
set strobe_n    [pin_net [register {access_wstrb[2]}] QN]
set wdata_n     [pin_net [register {access_wdata[16]}] QN]

set update_register [register update_p7]
set read_register   [register {acc_rdata[16]}]

lassign [trace_back [pin_net [register {access_wdata[16]}] D]] origin inversions
if {$origin ne "port:acc_wdata\[16\]" && $origin ne {port:acc_wdata[16]}} {
  stage_failed "access_wdata\[16\] is not loaded from acc_wdata\[16\] ($origin)"
}
check_true_polarity $origin $inversions access_wdata\[16\]
lassign [trace_back [[[block] findBTerm {acc_rdata[16]}] getNet]] origin inversions
if {$origin ne $read_register} {
  stage_failed "acc_rdata\[16\] is not driven from its register"
}
check_true_polarity $origin $inversions acc_rdata\[16\]

# update_p7's data is an OR of the sync flag and the loading term. The input
# that leads back to sync_p4 in true polarity is the sync flag, and the other
# one is the loading term that the ECO gates.
set update_or [driver [pin_net $update_register D]]
if {$update_or eq "NULL" || ![master_is $update_or OR2*]} {
  stage_failed "update_p7 is not driven by an OR2 gate"
}
set loading_pin {}
foreach pin {A B} {
  lassign [trace_back [pin_net $update_or $pin]] origin inversions
  if {$origin eq [register sync_p4] && $inversions % 2 == 0} {
    set sync_pin $pin
  } else {
    set loading_pin $pin
  }
}
if {![info exists sync_pin] || $loading_pin eq ""} {
  stage_failed "update_p7's OR gate has no input from sync_p4 beside the loading term"
}
set loading_net [pin_net $update_or $loading_pin]
note "update_p7: [$update_or getName] $sync_pin from sync_p4, $loading_pin = [$loading_net getName] gated"

set read_data_net [pin_net $read_register D]

# ---------------------------------------------------------------------------
# Reset, clock and scan connections
# ---------------------------------------------------------------------------

# On the routed partition the reset is taken from the rst_n buffer tree, the
# true-polarity net whose driver stands nearest the decode, and the register
# joins the nearest ungated clk_core leaf and the scan chain there. The
# synthesized netlist has neither tree nor chains, so it takes the ports.
set decode_anchor [centre [register access_write]]
set pilot_anchor [list \
  [expr {([lindex $decode_anchor 0] + [lindex [centre $update_or] 0] + [lindex [centre $read_register] 0]) / 3}] \
  [expr {([lindex $decode_anchor 1] + [lindex [centre $update_or] 1] + [lindex [centre $read_register] 1]) / 3}]]
if {$placed} {
  set reset_net  {}
  set best       {}
  set pending    [list [list [[[block] findBTerm rst_n] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set inst [driver $net]
    if {$inversions % 2 == 0 && $inst ne "NULL"} {
      set gap [distance [centre $inst] $decode_anchor]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set reset_net $net
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([master_is $load BUF*] || [master_is $load INV*])} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [master_is $load INV*]}]]
        }
      }
    }
  }
  if {$reset_net eq ""} {
    stage_failed "no buffered rst_n net found"
  }
  note "reset: [$reset_net getName], driver [expr {$best / 1000.0}] um from the decode"

  set neighbour {}
  foreach inst [[block] getInsts] {
    if {![master_is $inst SDFH*]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_*_clk_core [$clock getName]]} {
      continue
    }
    if {![master_is [driver $clock] BUF*]} {
      continue
    }
    set gap [distance [centre $inst] $pilot_anchor]
    if {$neighbour eq "" || $gap < $neighbour_gap} {
      set neighbour $inst
      set neighbour_gap $gap
    }
  }
  set leaf_net      [pin_net $neighbour CLK]
  set scan_enable   [pin_net $neighbour SE]
  set scan_input    [pin_net $neighbour SI]
  note "scan neighbour: [$neighbour getName] on [$leaf_net getName], [expr {$neighbour_gap / 1000.0}] um away"
  set clock_net         $leaf_net
  set register_master   SDFHx3_ASAP7_75t_R
  set register_scan     [list SE $scan_enable SI $scan_input]
  set connection_nets   [list $reset_net $leaf_net $scan_enable $scan_input]
} else {
  set reset_net         [[[block] findBTerm rst_n] getNet]
  set clock_net         [[[block] findBTerm clk_core] getNet]
  set register_master   DFFHQNx1_ASAP7_75t_R
  set register_scan     {}
  set connection_nets   [list $reset_net $clock_net]
}

# ---------------------------------------------------------------------------
# New nets and cells
# ---------------------------------------------------------------------------

set new_cells {}
set touched_nets [concat [list $state_n(0) $state_n(1) $state_n(2) $offset_n(0) $offset_n(1) $offset_n(2) \
  $write_n $strobe_n $wdata_n $loading_net $read_data_net] $connection_nets]

proc add_net {name} {
  set net [odb::dbNet_create [block] $name]
  lappend ::touched_nets $net
  return $net
}

proc add_cell {name master anchor connections} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$::placed} {
    $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
    $inst setPlacementStatus PLACED
  }
  lappend ::new_cells $inst
  return $inst
}

set select_low  [add_net eco_pilot_select_low]
set step_read   [add_net eco_pilot_step_read]
set byte_write  [add_net eco_pilot_byte_write]
set load_n      [add_net eco_pilot_load_n]
set load        [add_net eco_pilot_load]
set reset       [add_net eco_pilot_reset]
set pilot_next  [add_net eco_pilot_next]
set pilot_n     [add_net eco_pilot_n]
set pilot       [add_net eco_pilot]
set data_adapt  [add_net eco_pilot_data_adapt]
set read_bit    [add_net eco_pilot_read_bit]

# STEP write decode: access_state = register (1), offset = STEP (1)
add_cell eco_pilot_select_low_nor NOR2x1_ASAP7_75t_R $decode_anchor \
  [list A $state_n(0) B $offset_n(0) Y $select_low]
add_cell eco_pilot_step_read_and AND5x1_ASAP7_75t_R $decode_anchor \
  [list A $select_low B $state_n(1) C $state_n(2) D $offset_n(1) E $offset_n(2) Y $step_read]
add_cell eco_pilot_byte_write_nor NOR2x1_ASAP7_75t_R $decode_anchor \
  [list A $write_n B $strobe_n Y $byte_write]
add_cell eco_pilot_load_nand NAND2x1_ASAP7_75t_R $decode_anchor \
  [list A $step_read B $byte_write Y $load_n]
add_cell eco_pilot_load_inv INVx1_ASAP7_75t_R $decode_anchor \
  [list A $load_n Y $load]

# po register: cleared by rst_n, loaded from access_wdata[16]
add_cell eco_pilot_reset_inv INVx1_ASAP7_75t_R $decode_anchor \
  [list A $reset_net Y $reset]
add_cell eco_pilot_next_aoi AOI221x1_ASAP7_75t_R $pilot_anchor \
  [list A1 $load A2 $wdata_n B1 $load_n B2 $pilot_n C $reset Y $pilot_next]
set pilot_register [add_cell {u_seq.pilot_only$_SDFFE_PP0P_} $register_master $pilot_anchor \
  [concat [list CLK $clock_net D $pilot_next QN $pilot_n] $register_scan]]
if {$placed} {
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $pilot_n
}

# Data tones adapt only while po is 0
add_cell eco_pilot_data_adapt_and AND2x2_ASAP7_75t_R [centre $update_or] \
  [list A $loading_net B $pilot_n Y $data_adapt]
[$update_or findITerm $loading_pin] disconnect
[$update_or findITerm $loading_pin] connect $data_adapt

# STEP read-back of po at bit 16
add_cell eco_pilot_true_inv INVx1_ASAP7_75t_R [centre $read_register] \
  [list A $pilot_n Y $pilot]
add_cell eco_pilot_read_bit_ao AO21x1_ASAP7_75t_R [centre $read_register] \
  [list A1 $step_read A2 $pilot B $read_data_net Y $read_bit]
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect $read_bit

note "logic cells added: [llength $new_cells]"
