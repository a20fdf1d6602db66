# ===========================================================================
# slc_line_open_outputs.sdc: functional constraints without report budgets
# ===========================================================================

source constraints/slc_line.func.sdc
unset_output_delay -clock clk_core [get_ports {rpt_valid rpt_sample*}]
