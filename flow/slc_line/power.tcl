# ===========================================================================
# power.tcl: slc_line well taps and power grid
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage 2_scan
load_constraints

# ---------------------------------------------------------------------------
# Well taps
# ---------------------------------------------------------------------------

# A 0.5 um halo beside each macro keeps the stripe rows 4 um wide. Rows
# that short get no tap from tapcell, so end caps are taps as well.
set tap_master TAPCELL_ASAP7_75t_R
tapcell \
  -distance        25 \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    0.5 \
  -halo_width_y    0.54

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 straps that also cross the macros and M6 straps,
# which are the partition's supply pins for the top's M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across the whole macro.
define_pdn_grid -name macros -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Supply checks
# ---------------------------------------------------------------------------

check_supplies

report_utilization $::env(REPORTS_DIR)/power_utilization.rpt
save_stage 3_power
