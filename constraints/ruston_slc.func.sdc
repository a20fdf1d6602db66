# =============================================================================
# ruston_slc.func.sdc: top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# clk_cfg is clk_core divided by two at the source with rising edges aligned.
# Both start at 0, so the timer relates them and the register crossing is timed
# as ordinary synchronous paths.
# The 1.0 GHz grade. The 1.1 GHz grade's copy differs only in these periods.
set clk_core_period 1000
set clk_cfg_period  2000

create_clock -name clk_core -period $clk_core_period -waveform [list 0 [expr {$clk_core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_cfg  -period $clk_cfg_period  -waveform [list 0 [expr {$clk_cfg_period / 2.0}]]  [get_ports clk_cfg]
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
# Both reset ports are asserted asynchronously. Each reaches the first stage of
# its reset synchronizer and the clears of its port gate, which hold the
# domain's valids and readies at 0 from the start of the pulse. The bound keeps
# both within one period of their own clock up to those pins, and hold is
# meaningless for an asynchronous input. The timer follows no clear arc, so
# the gated outputs' fall after the port is measured in the run records.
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

# Equalizer stream, west edge
set_input_delay  {*}$core_outside -max [expr {0.40 * $clk_core_period}] [get_ports {eq_valid eq_keep* eq_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {eq_valid eq_keep* eq_data*}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_core_period}] [get_ports eq_ready]
set_output_delay {*}$core_outside -min 0   [get_ports eq_ready]

# Decision stream, east edge
set_input_delay  {*}$core_outside -max [expr {0.55 * $clk_core_period}] [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports dec_ready]
set_output_delay {*}$core_outside -max [expr {0.55 * $clk_core_period}] [get_ports {dec_valid dec_keep* dec_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {dec_valid dec_keep* dec_data*}]

# Report stream, east edge
set_input_delay  {*}$core_outside -max [expr {0.55 * $clk_core_period}] [get_ports rpt_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$core_outside -max [expr {0.55 * $clk_core_period}] [get_ports {rpt_valid rpt_keep* rpt_line* rpt_tone* rpt_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {rpt_valid rpt_keep* rpt_line* rpt_tone* rpt_data*}]

# AXI4-Lite, north edge
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg_outside -max [expr {0.45 * $clk_cfg_period}] $axi_inputs
set_input_delay  {*}$cfg_outside -min 0   $axi_inputs
set_output_delay {*}$cfg_outside -max [expr {0.45 * $clk_cfg_period}] $axi_outputs
set_output_delay {*}$cfg_outside -min 0   $axi_outputs

# Scan chains, which carry functional data out of their last flops
# Chains 0 to 7 run on clk_core and chain 8 on clk_cfg.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $clk_core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$cfg_outside  -max [expr {0.50 * $clk_cfg_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max [expr {0.50 * $clk_cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]
