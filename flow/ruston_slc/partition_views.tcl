# =============================================================================
# partition_views.tcl: slc_line abstract and one corner's timing model
# =============================================================================

set_thread_count $::env(THREADS)

set kit_dir  $::env(KIT_DIR)
set view_dir $::env(VIEW_DIR)
set corner   $::env(CORNER)
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Partition layout
# -----------------------------------------------------------------------------
# One corner a session, because a second one loaded would give the slow
# clock-to-output to every view written in it.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef
read_def $::env(PARTITION_DEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The model is written without the port driving cell, which it would
# otherwise count into every arc.
set source [open $::env(PARTITION_SDC)]
set sdc_text [read $source]
close $source
set model_sdc [open $view_dir/slc_line_model_$corner.sdc w]
foreach line [split $sdc_text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc
read_sdc $view_dir/slc_line_model_$corner.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
set suffix [string tolower $corner]
write_timing_model -library_name slc_line_$suffix $view_dir/slc_line_$suffix.lib
if {$corner ne "SS"} {
  exit
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Signals of the partition may use M1 to M6 anywhere over it, also where the
# placed database has no wire yet, so these layers are blocked over the whole
# outline. The top crosses a partition on M7 alone.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $view_dir/slc_line.lef

set lef [open $view_dir/slc_line.lef]
set lef_text [read $lef]
close $lef
foreach pin {VDD VSS tone_valid dec_valid acc_valid clk_core} {
  if {![regexp "PIN $pin\\s" $lef_text]} {
    puts "FLOW-FAIL the abstract has no pin $pin"
    exit 1
  }
}
