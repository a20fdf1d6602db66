# =============================================================================
# flat_timing_hold.sdc: functional constraints with 15 ps more hold uncertainty
# =============================================================================
# The hold margin is 10 ps over the 8 ps uncertainty. With 23 ps the worst
# hold path falls under the margin unless it held 25 ps, so the flat timing
# check must fail on it at FF.
source constraints/ruston_slc.func.sdc
set_clock_uncertainty -hold 23 [get_clocks {clk_core clk_cfg}]
