# =============================================================================
# scan_swap.tcl: top-level flops replaced by SDFH scan flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pins

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  stage_failed "no scan_en net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN and adds SE and SI, so each flop is rebuilt
# under its own name with its nets and region kept. SI stays open until the
# chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    stage_failed "no scan twin for $master"
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The port gates' flops clear asynchronously and have no scan twin. Scan mode
# holds their clears off and their outputs open, so they stay out of the chains.
set plain 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {[string match DFFASRHQN* $master] && [string match u_*_port_gate.* [$inst getName]]} {
    incr gates
    continue
  }
  puts "Not swapped: [$inst getName] ($master)"
  incr plain
}
if {$plain > 0} {
  stage_failed "$plain flops have no scan twin"
}
if {$gates != 7} {
  stage_failed "$gates port gate flops, 7 expected"
}
puts "Scan flops: $swapped swapped to SDFH, $gates port gate flops left plain"

save_stage 3_scan
