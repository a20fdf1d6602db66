# =============================================================================
# flat_timing_uncertainty.sdc: functional constraints with 1.5 ns of uncertainty
# =============================================================================
# No path can meet setup with this uncertainty, so the flat timing check must
# fail on it.
source constraints/ruston_slc.func.sdc
set_clock_uncertainty -setup 1500 [get_clocks {clk_core clk_cfg}]
