# =============================================================================
# slc_line.layout.sdc: line partition, layout stages from the clock tree on
# =============================================================================

# The layout is built to the 1.1 GHz grade, and signed off at both.
source constraints/slc_line_1100.func.sdc

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# scan_en is left free, so that repair sees the shift paths into the scan
# inputs as well as the functional ones and pads both for hold. Its budget is
# that of the other scan ports.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.50 * $clk_core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
