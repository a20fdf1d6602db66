# Ruston-SLC line partition (slc_line) at the 1.1 GHz grade: limits from the
# specification. The same die as the 1.0 GHz grade: the same outline, layers,
# supply share and cell ceiling, with clk_core at 1.1 GHz.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# The constraints of this grade set a data slew limit of at most 150 ps
[timing]
max_slew_ns = 0.150

# Functional clock, 1.1 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 56% starting utilization, as at 1.0 GHz
[[goal]]
figure = "die_area_um2"
max = 14250
