# ===========================================================================
# check_floorplan_faults.tcl: placed partition with three floorplan faults
# ===========================================================================

set block [ord::get_db_block]

# Gain bank 0 turned to face the die edge
foreach inst [$block getInsts] {
  if {[string match {u_gain.g_bank*0*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set macro_box [$inst getBBox]
    break
  }
}

# A cell moved into that macro's halo
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + 100}] [expr {[$macro_box yMin] + 4 * 270}]
    break
  }
}

# Chain 0 broken after its first flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
