# ===========================================================================
# slc_line_layout_faults.tcl: placed partition with an illegal macro and an open supply
# ===========================================================================

source flow/common/setup.tcl
load_stage 5_place

# Each check reports here instead of ending the session, so that both run.
set faults 0
proc stage_failed {message} {
  puts "FLOW-FAIL $message"
  incr ::faults
}

# History bank 3 pushed 1 um past the east core edge
foreach inst [macro_instances] {
  if {[string match {u_hist.g_bank*3*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [database_units 1.0]}] $y
  }
}

# One tap left off the ground net
foreach inst [[block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

check_macros
check_supplies
exit [expr {$faults > 0}]
