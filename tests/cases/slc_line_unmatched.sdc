# ===========================================================================
# slc_line_unmatched.sdc: functional constraints with a port that is absent
# ===========================================================================

source constraints/slc_line.func.sdc
set_output_delay -clock clk_core -max 500 [get_ports dec_data*]
