# =============================================================================
# slc_line.shift.sdc: line partition, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# Functional ports, which still reach flops and clock gate enables in shift
set functional_inputs [get_ports {rst_n tone_valid tone_data* dec_ready rpt_ready acc_valid acc_write acc_space* acc_index* acc_wdata* acc_wstrb*}]
set_input_delay  {*}$outside -max 2000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set functional_outputs [get_ports {tone_credit dec_valid dec_word* rpt_valid rpt_sample* acc_done acc_rdata* held_update busy}]
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs
