# ===========================================================================
# start_without_taps.tcl: pre-placement partition with its taps removed
# ===========================================================================

# Taps left out of the start figure
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
