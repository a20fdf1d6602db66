# ===========================================================================
# scan.tcl: slc_line flops swapped for scan flops
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 1_floorplan
load_constraints

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# The platform's scan replacement crashes on this kit, so each plain flop
# is rebuilt here as the SDFH flop of the same drive and threshold. SDFH
# has only QN, so only QN flops are taken.
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  stage_failed "scan_en has no net"
}

set swapped 0
set refused {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
foreach entry $refused {
  puts "FLOW-FAIL no scan flop for $entry"
}
if {[llength $refused] > 0} {
  exit 1
}

report_utilization $::env(REPORTS_DIR)/scan_utilization.rpt
save_stage 2_scan
