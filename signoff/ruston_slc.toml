# =============================================================================
# ruston_slc.toml: sign-off of the top level
# =============================================================================
include = "signoff/ruston_slc.limits.toml"
design  = "design.json"

# The routed partition's views; -D partition_views=DIR points an early run at
# the views of a placed partition instead.
[vars]
partition_views = "build/slc_line/views"

[files]
synth = "build/ruston_slc/synth/ruston_slc.v"
def   = "build/ruston_slc/final/ruston_slc.def"
gds   = "build/ruston_slc/final/ruston_slc.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# The line partition, hardened once and placed eight times
[[macro]]
name = "slc_line"
lef  = "$partition_views/slc_line.lef"
gds  = "build/slc_line/final/slc_line.gds"
lib  = { slow = "$partition_views/slc_line_ss.lib", typical = "$partition_views/slc_line_tt.lib", fast = "$partition_views/slc_line_ff.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ruston_slc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruston_slc.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------
# Chains 0 to 7 on clk_core in func
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Every port in shift, at a fifth of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous port, sampled on both edges by a two-stage rst_sync in its own domain"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The map holds 32-bit words, and bits 1:0 of a byte address are ignored.
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "word-aligned register map: the two low address bits are ignored by the interface"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL ties the chain outputs low"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# At most two of the twelve macros in a partition are enabled in a cycle, at
# 3 mW each, so every instance carries an even 0.5 mW.
[power]
macro_mw.fakeram_256x64 = 0.5
