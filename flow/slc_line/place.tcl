# ===========================================================================
# place.tcl: slc_line timing-driven placement and repair
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
load_stage 4_stitch
load_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The placer's own repairs are not kept, so that the design repair below
# meets the 150 ps slew limit in one pass. Kept, they added 37 um2 more
# buffers and inverters at the same constraints.
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs

# Each buffered port keeps its buffer. Setup repair at 1.1 GHz had taken
# the buffer of tone_valid out and hung logic on the port. Ports under case
# analysis (scan_en, scan_mode) have no buffer yet and stay free for repair.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -quiet -of_objects $net]] == 1} {
    set_dont_touch $net
  }
}

# Spare clusters
# Spares join after the stitch stage, so the starting utilization is that of
# the logic alone. Their gates are dont-touch from here on, their flops join
# the nearest chain, and all keep their places.
insert_spares [file join [file dirname [info script]] .. common spare_cluster.txt] \
  [file join [file dirname [info script]] spare_sites.txt]
stitch_spare_flops [file join [file dirname [info script]] spare_sites.txt]

repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
lock_spares
optimize_mirroring

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# The clock is still ideal here, so only setup is repaired. Hold waits
# for the clock tree, with scan_en free.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained $::env(REPORTS_DIR)/place_unconstrained.rpt
save_stage 5_place
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_utilization $::env(REPORTS_DIR)/place_utilization.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/place_setup.rpt
report_tns > $::env(REPORTS_DIR)/place_summary.rpt
report_wns >> $::env(REPORTS_DIR)/place_summary.rpt
report_worst_slack -max >> $::env(REPORTS_DIR)/place_summary.rpt
report_design_area >> $::env(REPORTS_DIR)/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/place_summary.rpt

# A trial global route gives the overflow. Its routes are not saved.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
puts [exec cat $::env(REPORTS_DIR)/place_summary.rpt]
