# =============================================================================
# ruston_slc.shift.sdc: top level, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clocks shift at 100 MHz from the tester, with rising edges aligned.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 -waveform {0 5000} [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

# -----------------------------------------------------------------------------
# Slew limits
# -----------------------------------------------------------------------------
set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input, every clock gate is open
# and both synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The 1.0 GHz grade. The 1.1 GHz grade's copy differs only in these periods.
set clk_core_period 1000
set clk_cfg_period  2000

# The reset ports still reach the first synchronizer stages asynchronously in
# shift, so they keep the bound of the functional mode and no hold check.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $clk_cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# Scan chains
# Chains 0 to 7 run on clk_core and chain 8 on clk_cfg.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]

# Functional ports, which still reach flops and clock gate enables in shift
set core_inputs  [get_ports {eq_valid eq_keep* eq_data* dec_ready rpt_ready}]
set core_outputs [get_ports {eq_ready dec_valid dec_keep* dec_data* rpt_valid rpt_keep* rpt_line* rpt_tone* rpt_data*}]
set axi_inputs   [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$cfg_outside  -max 2000 $axi_inputs
set_input_delay  {*}$cfg_outside  -min 0    $axi_inputs
set_output_delay {*}$cfg_outside  -max 2000 $axi_outputs
set_output_delay {*}$cfg_outside  -min 0    $axi_outputs
