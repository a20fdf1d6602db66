# Ruston-SLC top level (ruston_slc): limits from the specification
kind = "block"
kit = "asap7"
cells = 28000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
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

# Equalizer stream
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Decision stream to the FEC decoder
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Error-report stream to the vectoring engine
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Sustained tone rate of the slowest line, in thousandths of a cycle
[[goal]]
figure = "bench_tone_interval_millicycles"
max = 4000

# 2:1 outline of eight partitions and 10 um channels, margins sized from
# the top's contents (536.004 x 267.84 um)
[[goal]]
figure = "die_area_um2"
max = 143600
