# =============================================================================
# boundary_clock_shift.sdc: functional constraints, u_line3's tree made slow
# =============================================================================
# Every clock buffer inside u_line3 is half as slow again, which puts its
# registers about 70 ps after the top's, so the boundary check must fail.
source constraints/ruston_slc.func.sdc
set_timing_derate -early -cell_delay 1.5 [get_cells u_line3/clkbuf*]
set_timing_derate -late  -cell_delay 1.5 [get_cells u_line3/clkbuf*]
