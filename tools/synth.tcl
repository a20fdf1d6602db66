# =============================================================================
# synth.tcl: gatesyn synthesis of one level at the slow corner
# =============================================================================

# -----------------------------------------------------------------------------
# Settings from tools/flow.mk
# -----------------------------------------------------------------------------
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set kit        $::env(KIT_DIR)
set sdc        $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_RTL)
set black_box  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
set resets     [expr {[info exists ::env(SYNTH_RESETS)] ? $::env(SYNTH_RESETS) : ""}]
set effort     [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first and sets the units (ps, fF). SLVT is left out so that its
# share stays far below the 35% limit, and repair in layout may still use it.
set lib_dir $kit/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Macros last, because their Liberty counts in ns and pF
foreach lib $extra_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Flip-flops map only to DFFHQNx1 to x3, whose SDFH twins the scan swap needs.
# DFFHQx4 has no twin, and scan cells come in with the swap. Clock gating is
# left off, so the only clock gates are those of the clk_gate wrapper. The
# smallest drive strengths are barred as in the platform, to keep pin density
# down at high utilization.
set_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that sign-off can pair every register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$resets ne ""} {
    set_reset_inputs $resets
}

# -----------------------------------------------------------------------------
# Read and constrain
# -----------------------------------------------------------------------------
if {$black_box ne ""} {
    read_rtl -top $top -blackbox $black_box {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesize and write
# -----------------------------------------------------------------------------
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results             > $out_dir/$top.results.txt
report_cell_usage -flat    > $out_dir/$top.cells.txt
report_estimate            > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.checks.txt
