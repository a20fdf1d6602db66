# =============================================================================
# ruston_slc.func.sdc: top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# clk_cfg is clk_core divided by two at the source with rising edges aligned.
# Both start at 0, so the timer relates them and the register crossing is timed
# as ordinary synchronous paths.
create_clock -name clk_core -period 1000 -waveform {0 500}  [get_ports clk_core]
create_clock -name clk_cfg  -period 2000 -waveform {0 1000} [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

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

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both reset ports are asserted asynchronously and reach only the first stages
# of their reset synchronizers. The bound keeps them within one period of their
# own clock, and hold is meaningless for an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# Equalizer stream, west edge
set_input_delay  {*}$core_outside -max 400 [get_ports {eq_valid eq_keep* eq_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {eq_valid eq_keep* eq_data*}]
set_output_delay {*}$core_outside -max 400 [get_ports eq_ready]
set_output_delay {*}$core_outside -min 0   [get_ports eq_ready]

# Decision stream, east edge
set_input_delay  {*}$core_outside -max 550 [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports dec_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {dec_valid dec_keep* dec_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {dec_valid dec_keep* dec_data*}]

# Report stream, east edge
set_input_delay  {*}$core_outside -max 550 [get_ports rpt_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {rpt_valid rpt_keep* rpt_line* rpt_tone* rpt_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {rpt_valid rpt_keep* rpt_line* rpt_tone* rpt_data*}]

# AXI4-Lite, north edge
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg_outside -max 900 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0   $axi_inputs
set_output_delay {*}$cfg_outside -max 900 $axi_outputs
set_output_delay {*}$cfg_outside -min 0   $axi_outputs

# Scan chains, which carry functional data out of their last flops
# Chains 0 to 7 run on clk_core and chain 8 on clk_cfg.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 500  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 500  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$cfg_outside  -max 1000 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]
