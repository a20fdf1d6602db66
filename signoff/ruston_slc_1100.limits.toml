# Ruston-SLC top level (ruston_slc) at the 1.1 GHz grade: limits from the
# specification. The same die as the 1.0 GHz grade, with clk_core at 1.1 GHz,
# clk_cfg at 550 MHz (the same source divided by two), and each port budget
# the same share of its clock's period as at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 28000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The constraints of this grade set a data slew limit of at most 150 ps
[timing]
max_slew_ns = 0.150

# Functional clocks, 1.1 GHz and 550 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port drive and load, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Equalizer stream: 40% of the clk_core period each way
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Decision stream to the FEC decoder: 55%
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# Error-report stream to the vectoring engine: 55%
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# AXI4-Lite on clk_cfg: 45% of the clk_cfg period
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Sustained tone rate of the slowest line, in thousandths of a cycle
[[goal]]
figure = "bench_tone_interval_millicycles"
max = 4000

# The outline of the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
max = 143600
