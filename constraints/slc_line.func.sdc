# =============================================================================
# slc_line.func.sdc: line partition, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# The 1.0 GHz grade. The 1.1 GHz grade's copy differs only in this period.
set clk_core_period 1000

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Slew limits
# -----------------------------------------------------------------------------
set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: scan shift and test mode are both off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it is derated twice as far at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each budget is the share of the period that the top spends outside the
# partition, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Reset from the top's pipeline register
set_input_delay  {*}$outside -max [expr {0.30 * $clk_core_period}] [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Tones and credits, west edge
set_input_delay  {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports {tone_valid tone_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {tone_valid tone_data*}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports tone_credit]
set_output_delay {*}$outside -min 0   [get_ports tone_credit]

# Decisions and reports, east edge
set_input_delay  {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports {dec_ready rpt_ready}]
set_input_delay  {*}$outside -min 0   [get_ports {dec_ready rpt_ready}]
set_output_delay {*}$outside -max [expr {0.55 * $clk_core_period}] [get_ports {dec_valid dec_word* rpt_valid rpt_sample*}]
set_output_delay {*}$outside -min 0   [get_ports {dec_valid dec_word* rpt_valid rpt_sample*}]

# Table access bus, broadcast to every partition
set acc_inputs [get_ports {acc_valid acc_write acc_space* acc_index* acc_wdata* acc_wstrb*}]
set_input_delay  {*}$outside -max [expr {0.60 * $clk_core_period}] $acc_inputs
set_input_delay  {*}$outside -min 0   $acc_inputs
set_output_delay {*}$outside -max [expr {0.60 * $clk_core_period}] [get_ports {acc_done acc_rdata*}]
set_output_delay {*}$outside -min 0   [get_ports {acc_done acc_rdata*}]

# Status to the global registers
set_output_delay {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports {held_update busy}]
set_output_delay {*}$outside -min 0   [get_ports {held_update busy}]

# Scan chains, which carry functional data out of their last flops
set_input_delay  {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
