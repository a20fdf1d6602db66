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
# The partitions' memories count in each copy's own run, which gives every
# fakeram instance 0.5 mW (two of twelve enabled at 3 mW).
[power]

# The top is fed from flip-chip microbumps in 8 rows and 17 columns, 32.4 um
# apart across and 34.1 um apart up, VDD and VSS alternating like a
# checkerboard. Each 16 um pad lies over two M9 straps of its own net, which
# it feeds at its centre and 6 um above and below.
sources.VDD = [
  ["M9", 7.94, 11.04], ["M9", 7.94, 17.04], ["M9", 7.94, 23.04], ["M9", 18.74, 11.04], ["M9", 18.74, 17.04], ["M9", 18.74, 23.04],
  ["M9", 72.74, 11.04], ["M9", 72.74, 17.04], ["M9", 72.74, 23.04], ["M9", 83.54, 11.04], ["M9", 83.54, 17.04], ["M9", 83.54, 23.04],
  ["M9", 137.54, 11.04], ["M9", 137.54, 17.04], ["M9", 137.54, 23.04], ["M9", 148.34, 11.04], ["M9", 148.34, 17.04], ["M9", 148.34, 23.04],
  ["M9", 202.34, 11.04], ["M9", 202.34, 17.04], ["M9", 202.34, 23.04], ["M9", 213.14, 11.04], ["M9", 213.14, 17.04], ["M9", 213.14, 23.04],
  ["M9", 267.14, 11.04], ["M9", 267.14, 17.04], ["M9", 267.14, 23.04], ["M9", 277.94, 11.04], ["M9", 277.94, 17.04], ["M9", 277.94, 23.04],
  ["M9", 331.94, 11.04], ["M9", 331.94, 17.04], ["M9", 331.94, 23.04], ["M9", 342.74, 11.04], ["M9", 342.74, 17.04], ["M9", 342.74, 23.04],
  ["M9", 396.74, 11.04], ["M9", 396.74, 17.04], ["M9", 396.74, 23.04], ["M9", 407.54, 11.04], ["M9", 407.54, 17.04], ["M9", 407.54, 23.04],
  ["M9", 461.54, 11.04], ["M9", 461.54, 17.04], ["M9", 461.54, 23.04], ["M9", 472.34, 11.04], ["M9", 472.34, 17.04], ["M9", 472.34, 23.04],
  ["M9", 526.34, 11.04], ["M9", 526.34, 17.04], ["M9", 526.34, 23.04], ["M9", 537.14, 11.04], ["M9", 537.14, 17.04], ["M9", 537.14, 23.04],
  ["M9", 40.34, 45.13], ["M9", 40.34, 51.13], ["M9", 40.34, 57.13], ["M9", 51.14, 45.13], ["M9", 51.14, 51.13], ["M9", 51.14, 57.13],
  ["M9", 105.14, 45.13], ["M9", 105.14, 51.13], ["M9", 105.14, 57.13], ["M9", 115.94, 45.13], ["M9", 115.94, 51.13], ["M9", 115.94, 57.13],
  ["M9", 169.94, 45.13], ["M9", 169.94, 51.13], ["M9", 169.94, 57.13], ["M9", 180.74, 45.13], ["M9", 180.74, 51.13], ["M9", 180.74, 57.13],
  ["M9", 234.74, 45.13], ["M9", 234.74, 51.13], ["M9", 234.74, 57.13], ["M9", 245.54, 45.13], ["M9", 245.54, 51.13], ["M9", 245.54, 57.13],
  ["M9", 299.54, 45.13], ["M9", 299.54, 51.13], ["M9", 299.54, 57.13], ["M9", 310.34, 45.13], ["M9", 310.34, 51.13], ["M9", 310.34, 57.13],
  ["M9", 364.34, 45.13], ["M9", 364.34, 51.13], ["M9", 364.34, 57.13], ["M9", 375.14, 45.13], ["M9", 375.14, 51.13], ["M9", 375.14, 57.13],
  ["M9", 429.14, 45.13], ["M9", 429.14, 51.13], ["M9", 429.14, 57.13], ["M9", 439.94, 45.13], ["M9", 439.94, 51.13], ["M9", 439.94, 57.13],
  ["M9", 493.94, 45.13], ["M9", 493.94, 51.13], ["M9", 493.94, 57.13], ["M9", 504.74, 45.13], ["M9", 504.74, 51.13], ["M9", 504.74, 57.13],
  ["M9", 7.94, 79.22], ["M9", 7.94, 85.22], ["M9", 7.94, 91.22], ["M9", 18.74, 79.22], ["M9", 18.74, 85.22], ["M9", 18.74, 91.22],
  ["M9", 72.74, 79.22], ["M9", 72.74, 85.22], ["M9", 72.74, 91.22], ["M9", 83.54, 79.22], ["M9", 83.54, 85.22], ["M9", 83.54, 91.22],
  ["M9", 137.54, 79.22], ["M9", 137.54, 85.22], ["M9", 137.54, 91.22], ["M9", 148.34, 79.22], ["M9", 148.34, 85.22], ["M9", 148.34, 91.22],
  ["M9", 202.34, 79.22], ["M9", 202.34, 85.22], ["M9", 202.34, 91.22], ["M9", 213.14, 79.22], ["M9", 213.14, 85.22], ["M9", 213.14, 91.22],
  ["M9", 267.14, 79.22], ["M9", 267.14, 85.22], ["M9", 267.14, 91.22], ["M9", 277.94, 79.22], ["M9", 277.94, 85.22], ["M9", 277.94, 91.22],
  ["M9", 331.94, 79.22], ["M9", 331.94, 85.22], ["M9", 331.94, 91.22], ["M9", 342.74, 79.22], ["M9", 342.74, 85.22], ["M9", 342.74, 91.22],
  ["M9", 396.74, 79.22], ["M9", 396.74, 85.22], ["M9", 396.74, 91.22], ["M9", 407.54, 79.22], ["M9", 407.54, 85.22], ["M9", 407.54, 91.22],
  ["M9", 461.54, 79.22], ["M9", 461.54, 85.22], ["M9", 461.54, 91.22], ["M9", 472.34, 79.22], ["M9", 472.34, 85.22], ["M9", 472.34, 91.22],
  ["M9", 526.34, 79.22], ["M9", 526.34, 85.22], ["M9", 526.34, 91.22], ["M9", 537.14, 79.22], ["M9", 537.14, 85.22], ["M9", 537.14, 91.22],
  ["M9", 40.34, 113.30], ["M9", 40.34, 119.30], ["M9", 40.34, 125.30], ["M9", 51.14, 113.30], ["M9", 51.14, 119.30], ["M9", 51.14, 125.30],
  ["M9", 105.14, 113.30], ["M9", 105.14, 119.30], ["M9", 105.14, 125.30], ["M9", 115.94, 113.30], ["M9", 115.94, 119.30], ["M9", 115.94, 125.30],
  ["M9", 169.94, 113.30], ["M9", 169.94, 119.30], ["M9", 169.94, 125.30], ["M9", 180.74, 113.30], ["M9", 180.74, 119.30], ["M9", 180.74, 125.30],
  ["M9", 234.74, 113.30], ["M9", 234.74, 119.30], ["M9", 234.74, 125.30], ["M9", 245.54, 113.30], ["M9", 245.54, 119.30], ["M9", 245.54, 125.30],
  ["M9", 299.54, 113.30], ["M9", 299.54, 119.30], ["M9", 299.54, 125.30], ["M9", 310.34, 113.30], ["M9", 310.34, 119.30], ["M9", 310.34, 125.30],
  ["M9", 364.34, 113.30], ["M9", 364.34, 119.30], ["M9", 364.34, 125.30], ["M9", 375.14, 113.30], ["M9", 375.14, 119.30], ["M9", 375.14, 125.30],
  ["M9", 429.14, 113.30], ["M9", 429.14, 119.30], ["M9", 429.14, 125.30], ["M9", 439.94, 113.30], ["M9", 439.94, 119.30], ["M9", 439.94, 125.30],
  ["M9", 493.94, 113.30], ["M9", 493.94, 119.30], ["M9", 493.94, 125.30], ["M9", 504.74, 113.30], ["M9", 504.74, 119.30], ["M9", 504.74, 125.30],
  ["M9", 7.94, 147.39], ["M9", 7.94, 153.39], ["M9", 7.94, 159.39], ["M9", 18.74, 147.39], ["M9", 18.74, 153.39], ["M9", 18.74, 159.39],
  ["M9", 72.74, 147.39], ["M9", 72.74, 153.39], ["M9", 72.74, 159.39], ["M9", 83.54, 147.39], ["M9", 83.54, 153.39], ["M9", 83.54, 159.39],
  ["M9", 137.54, 147.39], ["M9", 137.54, 153.39], ["M9", 137.54, 159.39], ["M9", 148.34, 147.39], ["M9", 148.34, 153.39], ["M9", 148.34, 159.39],
  ["M9", 202.34, 147.39], ["M9", 202.34, 153.39], ["M9", 202.34, 159.39], ["M9", 213.14, 147.39], ["M9", 213.14, 153.39], ["M9", 213.14, 159.39],
  ["M9", 267.14, 147.39], ["M9", 267.14, 153.39], ["M9", 267.14, 159.39], ["M9", 277.94, 147.39], ["M9", 277.94, 153.39], ["M9", 277.94, 159.39],
  ["M9", 331.94, 147.39], ["M9", 331.94, 153.39], ["M9", 331.94, 159.39], ["M9", 342.74, 147.39], ["M9", 342.74, 153.39], ["M9", 342.74, 159.39],
  ["M9", 396.74, 147.39], ["M9", 396.74, 153.39], ["M9", 396.74, 159.39], ["M9", 407.54, 147.39], ["M9", 407.54, 153.39], ["M9", 407.54, 159.39],
  ["M9", 461.54, 147.39], ["M9", 461.54, 153.39], ["M9", 461.54, 159.39], ["M9", 472.34, 147.39], ["M9", 472.34, 153.39], ["M9", 472.34, 159.39],
  ["M9", 526.34, 147.39], ["M9", 526.34, 153.39], ["M9", 526.34, 159.39], ["M9", 537.14, 147.39], ["M9", 537.14, 153.39], ["M9", 537.14, 159.39],
  ["M9", 40.34, 181.48], ["M9", 40.34, 187.48], ["M9", 40.34, 193.48], ["M9", 51.14, 181.48], ["M9", 51.14, 187.48], ["M9", 51.14, 193.48],
  ["M9", 105.14, 181.48], ["M9", 105.14, 187.48], ["M9", 105.14, 193.48], ["M9", 115.94, 181.48], ["M9", 115.94, 187.48], ["M9", 115.94, 193.48],
  ["M9", 169.94, 181.48], ["M9", 169.94, 187.48], ["M9", 169.94, 193.48], ["M9", 180.74, 181.48], ["M9", 180.74, 187.48], ["M9", 180.74, 193.48],
  ["M9", 234.74, 181.48], ["M9", 234.74, 187.48], ["M9", 234.74, 193.48], ["M9", 245.54, 181.48], ["M9", 245.54, 187.48], ["M9", 245.54, 193.48],
  ["M9", 299.54, 181.48], ["M9", 299.54, 187.48], ["M9", 299.54, 193.48], ["M9", 310.34, 181.48], ["M9", 310.34, 187.48], ["M9", 310.34, 193.48],
  ["M9", 364.34, 181.48], ["M9", 364.34, 187.48], ["M9", 364.34, 193.48], ["M9", 375.14, 181.48], ["M9", 375.14, 187.48], ["M9", 375.14, 193.48],
  ["M9", 429.14, 181.48], ["M9", 429.14, 187.48], ["M9", 429.14, 193.48], ["M9", 439.94, 181.48], ["M9", 439.94, 187.48], ["M9", 439.94, 193.48],
  ["M9", 493.94, 181.48], ["M9", 493.94, 187.48], ["M9", 493.94, 193.48], ["M9", 504.74, 181.48], ["M9", 504.74, 187.48], ["M9", 504.74, 193.48],
  ["M9", 7.94, 215.56], ["M9", 7.94, 221.56], ["M9", 7.94, 227.56], ["M9", 18.74, 215.56], ["M9", 18.74, 221.56], ["M9", 18.74, 227.56],
  ["M9", 72.74, 215.56], ["M9", 72.74, 221.56], ["M9", 72.74, 227.56], ["M9", 83.54, 215.56], ["M9", 83.54, 221.56], ["M9", 83.54, 227.56],
  ["M9", 137.54, 215.56], ["M9", 137.54, 221.56], ["M9", 137.54, 227.56], ["M9", 148.34, 215.56], ["M9", 148.34, 221.56], ["M9", 148.34, 227.56],
  ["M9", 202.34, 215.56], ["M9", 202.34, 221.56], ["M9", 202.34, 227.56], ["M9", 213.14, 215.56], ["M9", 213.14, 221.56], ["M9", 213.14, 227.56],
  ["M9", 267.14, 215.56], ["M9", 267.14, 221.56], ["M9", 267.14, 227.56], ["M9", 277.94, 215.56], ["M9", 277.94, 221.56], ["M9", 277.94, 227.56],
  ["M9", 331.94, 215.56], ["M9", 331.94, 221.56], ["M9", 331.94, 227.56], ["M9", 342.74, 215.56], ["M9", 342.74, 221.56], ["M9", 342.74, 227.56],
  ["M9", 396.74, 215.56], ["M9", 396.74, 221.56], ["M9", 396.74, 227.56], ["M9", 407.54, 215.56], ["M9", 407.54, 221.56], ["M9", 407.54, 227.56],
  ["M9", 461.54, 215.56], ["M9", 461.54, 221.56], ["M9", 461.54, 227.56], ["M9", 472.34, 215.56], ["M9", 472.34, 221.56], ["M9", 472.34, 227.56],
  ["M9", 526.34, 215.56], ["M9", 526.34, 221.56], ["M9", 526.34, 227.56], ["M9", 537.14, 215.56], ["M9", 537.14, 221.56], ["M9", 537.14, 227.56],
  ["M9", 40.34, 249.65], ["M9", 40.34, 255.65], ["M9", 40.34, 261.65], ["M9", 51.14, 249.65], ["M9", 51.14, 255.65], ["M9", 51.14, 261.65],
  ["M9", 105.14, 249.65], ["M9", 105.14, 255.65], ["M9", 105.14, 261.65], ["M9", 115.94, 249.65], ["M9", 115.94, 255.65], ["M9", 115.94, 261.65],
  ["M9", 169.94, 249.65], ["M9", 169.94, 255.65], ["M9", 169.94, 261.65], ["M9", 180.74, 249.65], ["M9", 180.74, 255.65], ["M9", 180.74, 261.65],
  ["M9", 234.74, 249.65], ["M9", 234.74, 255.65], ["M9", 234.74, 261.65], ["M9", 245.54, 249.65], ["M9", 245.54, 255.65], ["M9", 245.54, 261.65],
  ["M9", 299.54, 249.65], ["M9", 299.54, 255.65], ["M9", 299.54, 261.65], ["M9", 310.34, 249.65], ["M9", 310.34, 255.65], ["M9", 310.34, 261.65],
  ["M9", 364.34, 249.65], ["M9", 364.34, 255.65], ["M9", 364.34, 261.65], ["M9", 375.14, 249.65], ["M9", 375.14, 255.65], ["M9", 375.14, 261.65],
  ["M9", 429.14, 249.65], ["M9", 429.14, 255.65], ["M9", 429.14, 261.65], ["M9", 439.94, 249.65], ["M9", 439.94, 255.65], ["M9", 439.94, 261.65],
  ["M9", 493.94, 249.65], ["M9", 493.94, 255.65], ["M9", 493.94, 261.65], ["M9", 504.74, 249.65], ["M9", 504.74, 255.65], ["M9", 504.74, 261.65],
]
sources.VSS = [
  ["M9", 45.74, 11.04], ["M9", 45.74, 17.04], ["M9", 45.74, 23.04], ["M9", 56.54, 11.04], ["M9", 56.54, 17.04], ["M9", 56.54, 23.04],
  ["M9", 110.54, 11.04], ["M9", 110.54, 17.04], ["M9", 110.54, 23.04], ["M9", 121.34, 11.04], ["M9", 121.34, 17.04], ["M9", 121.34, 23.04],
  ["M9", 175.34, 11.04], ["M9", 175.34, 17.04], ["M9", 175.34, 23.04], ["M9", 186.14, 11.04], ["M9", 186.14, 17.04], ["M9", 186.14, 23.04],
  ["M9", 240.14, 11.04], ["M9", 240.14, 17.04], ["M9", 240.14, 23.04], ["M9", 250.94, 11.04], ["M9", 250.94, 17.04], ["M9", 250.94, 23.04],
  ["M9", 304.94, 11.04], ["M9", 304.94, 17.04], ["M9", 304.94, 23.04], ["M9", 315.74, 11.04], ["M9", 315.74, 17.04], ["M9", 315.74, 23.04],
  ["M9", 369.74, 11.04], ["M9", 369.74, 17.04], ["M9", 369.74, 23.04], ["M9", 380.54, 11.04], ["M9", 380.54, 17.04], ["M9", 380.54, 23.04],
  ["M9", 434.54, 11.04], ["M9", 434.54, 17.04], ["M9", 434.54, 23.04], ["M9", 445.34, 11.04], ["M9", 445.34, 17.04], ["M9", 445.34, 23.04],
  ["M9", 499.34, 11.04], ["M9", 499.34, 17.04], ["M9", 499.34, 23.04], ["M9", 510.14, 11.04], ["M9", 510.14, 17.04], ["M9", 510.14, 23.04],
  ["M9", 13.34, 45.13], ["M9", 13.34, 51.13], ["M9", 13.34, 57.13], ["M9", 24.14, 45.13], ["M9", 24.14, 51.13], ["M9", 24.14, 57.13],
  ["M9", 78.14, 45.13], ["M9", 78.14, 51.13], ["M9", 78.14, 57.13], ["M9", 88.94, 45.13], ["M9", 88.94, 51.13], ["M9", 88.94, 57.13],
  ["M9", 142.94, 45.13], ["M9", 142.94, 51.13], ["M9", 142.94, 57.13], ["M9", 153.74, 45.13], ["M9", 153.74, 51.13], ["M9", 153.74, 57.13],
  ["M9", 207.74, 45.13], ["M9", 207.74, 51.13], ["M9", 207.74, 57.13], ["M9", 218.54, 45.13], ["M9", 218.54, 51.13], ["M9", 218.54, 57.13],
  ["M9", 272.54, 45.13], ["M9", 272.54, 51.13], ["M9", 272.54, 57.13], ["M9", 283.34, 45.13], ["M9", 283.34, 51.13], ["M9", 283.34, 57.13],
  ["M9", 337.34, 45.13], ["M9", 337.34, 51.13], ["M9", 337.34, 57.13], ["M9", 348.14, 45.13], ["M9", 348.14, 51.13], ["M9", 348.14, 57.13],
  ["M9", 402.14, 45.13], ["M9", 402.14, 51.13], ["M9", 402.14, 57.13], ["M9", 412.94, 45.13], ["M9", 412.94, 51.13], ["M9", 412.94, 57.13],
  ["M9", 466.94, 45.13], ["M9", 466.94, 51.13], ["M9", 466.94, 57.13], ["M9", 477.74, 45.13], ["M9", 477.74, 51.13], ["M9", 477.74, 57.13],
  ["M9", 531.74, 45.13], ["M9", 531.74, 51.13], ["M9", 531.74, 57.13], ["M9", 542.54, 45.13], ["M9", 542.54, 51.13], ["M9", 542.54, 57.13],
  ["M9", 45.74, 79.22], ["M9", 45.74, 85.22], ["M9", 45.74, 91.22], ["M9", 56.54, 79.22], ["M9", 56.54, 85.22], ["M9", 56.54, 91.22],
  ["M9", 110.54, 79.22], ["M9", 110.54, 85.22], ["M9", 110.54, 91.22], ["M9", 121.34, 79.22], ["M9", 121.34, 85.22], ["M9", 121.34, 91.22],
  ["M9", 175.34, 79.22], ["M9", 175.34, 85.22], ["M9", 175.34, 91.22], ["M9", 186.14, 79.22], ["M9", 186.14, 85.22], ["M9", 186.14, 91.22],
  ["M9", 240.14, 79.22], ["M9", 240.14, 85.22], ["M9", 240.14, 91.22], ["M9", 250.94, 79.22], ["M9", 250.94, 85.22], ["M9", 250.94, 91.22],
  ["M9", 304.94, 79.22], ["M9", 304.94, 85.22], ["M9", 304.94, 91.22], ["M9", 315.74, 79.22], ["M9", 315.74, 85.22], ["M9", 315.74, 91.22],
  ["M9", 369.74, 79.22], ["M9", 369.74, 85.22], ["M9", 369.74, 91.22], ["M9", 380.54, 79.22], ["M9", 380.54, 85.22], ["M9", 380.54, 91.22],
  ["M9", 434.54, 79.22], ["M9", 434.54, 85.22], ["M9", 434.54, 91.22], ["M9", 445.34, 79.22], ["M9", 445.34, 85.22], ["M9", 445.34, 91.22],
  ["M9", 499.34, 79.22], ["M9", 499.34, 85.22], ["M9", 499.34, 91.22], ["M9", 510.14, 79.22], ["M9", 510.14, 85.22], ["M9", 510.14, 91.22],
  ["M9", 13.34, 113.30], ["M9", 13.34, 119.30], ["M9", 13.34, 125.30], ["M9", 24.14, 113.30], ["M9", 24.14, 119.30], ["M9", 24.14, 125.30],
  ["M9", 78.14, 113.30], ["M9", 78.14, 119.30], ["M9", 78.14, 125.30], ["M9", 88.94, 113.30], ["M9", 88.94, 119.30], ["M9", 88.94, 125.30],
  ["M9", 142.94, 113.30], ["M9", 142.94, 119.30], ["M9", 142.94, 125.30], ["M9", 153.74, 113.30], ["M9", 153.74, 119.30], ["M9", 153.74, 125.30],
  ["M9", 207.74, 113.30], ["M9", 207.74, 119.30], ["M9", 207.74, 125.30], ["M9", 218.54, 113.30], ["M9", 218.54, 119.30], ["M9", 218.54, 125.30],
  ["M9", 272.54, 113.30], ["M9", 272.54, 119.30], ["M9", 272.54, 125.30], ["M9", 283.34, 113.30], ["M9", 283.34, 119.30], ["M9", 283.34, 125.30],
  ["M9", 337.34, 113.30], ["M9", 337.34, 119.30], ["M9", 337.34, 125.30], ["M9", 348.14, 113.30], ["M9", 348.14, 119.30], ["M9", 348.14, 125.30],
  ["M9", 402.14, 113.30], ["M9", 402.14, 119.30], ["M9", 402.14, 125.30], ["M9", 412.94, 113.30], ["M9", 412.94, 119.30], ["M9", 412.94, 125.30],
  ["M9", 466.94, 113.30], ["M9", 466.94, 119.30], ["M9", 466.94, 125.30], ["M9", 477.74, 113.30], ["M9", 477.74, 119.30], ["M9", 477.74, 125.30],
  ["M9", 531.74, 113.30], ["M9", 531.74, 119.30], ["M9", 531.74, 125.30], ["M9", 542.54, 113.30], ["M9", 542.54, 119.30], ["M9", 542.54, 125.30],
  ["M9", 45.74, 147.39], ["M9", 45.74, 153.39], ["M9", 45.74, 159.39], ["M9", 56.54, 147.39], ["M9", 56.54, 153.39], ["M9", 56.54, 159.39],
  ["M9", 110.54, 147.39], ["M9", 110.54, 153.39], ["M9", 110.54, 159.39], ["M9", 121.34, 147.39], ["M9", 121.34, 153.39], ["M9", 121.34, 159.39],
  ["M9", 175.34, 147.39], ["M9", 175.34, 153.39], ["M9", 175.34, 159.39], ["M9", 186.14, 147.39], ["M9", 186.14, 153.39], ["M9", 186.14, 159.39],
  ["M9", 240.14, 147.39], ["M9", 240.14, 153.39], ["M9", 240.14, 159.39], ["M9", 250.94, 147.39], ["M9", 250.94, 153.39], ["M9", 250.94, 159.39],
  ["M9", 304.94, 147.39], ["M9", 304.94, 153.39], ["M9", 304.94, 159.39], ["M9", 315.74, 147.39], ["M9", 315.74, 153.39], ["M9", 315.74, 159.39],
  ["M9", 369.74, 147.39], ["M9", 369.74, 153.39], ["M9", 369.74, 159.39], ["M9", 380.54, 147.39], ["M9", 380.54, 153.39], ["M9", 380.54, 159.39],
  ["M9", 434.54, 147.39], ["M9", 434.54, 153.39], ["M9", 434.54, 159.39], ["M9", 445.34, 147.39], ["M9", 445.34, 153.39], ["M9", 445.34, 159.39],
  ["M9", 499.34, 147.39], ["M9", 499.34, 153.39], ["M9", 499.34, 159.39], ["M9", 510.14, 147.39], ["M9", 510.14, 153.39], ["M9", 510.14, 159.39],
  ["M9", 13.34, 181.48], ["M9", 13.34, 187.48], ["M9", 13.34, 193.48], ["M9", 24.14, 181.48], ["M9", 24.14, 187.48], ["M9", 24.14, 193.48],
  ["M9", 78.14, 181.48], ["M9", 78.14, 187.48], ["M9", 78.14, 193.48], ["M9", 88.94, 181.48], ["M9", 88.94, 187.48], ["M9", 88.94, 193.48],
  ["M9", 142.94, 181.48], ["M9", 142.94, 187.48], ["M9", 142.94, 193.48], ["M9", 153.74, 181.48], ["M9", 153.74, 187.48], ["M9", 153.74, 193.48],
  ["M9", 207.74, 181.48], ["M9", 207.74, 187.48], ["M9", 207.74, 193.48], ["M9", 218.54, 181.48], ["M9", 218.54, 187.48], ["M9", 218.54, 193.48],
  ["M9", 272.54, 181.48], ["M9", 272.54, 187.48], ["M9", 272.54, 193.48], ["M9", 283.34, 181.48], ["M9", 283.34, 187.48], ["M9", 283.34, 193.48],
  ["M9", 337.34, 181.48], ["M9", 337.34, 187.48], ["M9", 337.34, 193.48], ["M9", 348.14, 181.48], ["M9", 348.14, 187.48], ["M9", 348.14, 193.48],
  ["M9", 402.14, 181.48], ["M9", 402.14, 187.48], ["M9", 402.14, 193.48], ["M9", 412.94, 181.48], ["M9", 412.94, 187.48], ["M9", 412.94, 193.48],
  ["M9", 466.94, 181.48], ["M9", 466.94, 187.48], ["M9", 466.94, 193.48], ["M9", 477.74, 181.48], ["M9", 477.74, 187.48], ["M9", 477.74, 193.48],
  ["M9", 531.74, 181.48], ["M9", 531.74, 187.48], ["M9", 531.74, 193.48], ["M9", 542.54, 181.48], ["M9", 542.54, 187.48], ["M9", 542.54, 193.48],
  ["M9", 45.74, 215.56], ["M9", 45.74, 221.56], ["M9", 45.74, 227.56], ["M9", 56.54, 215.56], ["M9", 56.54, 221.56], ["M9", 56.54, 227.56],
  ["M9", 110.54, 215.56], ["M9", 110.54, 221.56], ["M9", 110.54, 227.56], ["M9", 121.34, 215.56], ["M9", 121.34, 221.56], ["M9", 121.34, 227.56],
  ["M9", 175.34, 215.56], ["M9", 175.34, 221.56], ["M9", 175.34, 227.56], ["M9", 186.14, 215.56], ["M9", 186.14, 221.56], ["M9", 186.14, 227.56],
  ["M9", 240.14, 215.56], ["M9", 240.14, 221.56], ["M9", 240.14, 227.56], ["M9", 250.94, 215.56], ["M9", 250.94, 221.56], ["M9", 250.94, 227.56],
  ["M9", 304.94, 215.56], ["M9", 304.94, 221.56], ["M9", 304.94, 227.56], ["M9", 315.74, 215.56], ["M9", 315.74, 221.56], ["M9", 315.74, 227.56],
  ["M9", 369.74, 215.56], ["M9", 369.74, 221.56], ["M9", 369.74, 227.56], ["M9", 380.54, 215.56], ["M9", 380.54, 221.56], ["M9", 380.54, 227.56],
  ["M9", 434.54, 215.56], ["M9", 434.54, 221.56], ["M9", 434.54, 227.56], ["M9", 445.34, 215.56], ["M9", 445.34, 221.56], ["M9", 445.34, 227.56],
  ["M9", 499.34, 215.56], ["M9", 499.34, 221.56], ["M9", 499.34, 227.56], ["M9", 510.14, 215.56], ["M9", 510.14, 221.56], ["M9", 510.14, 227.56],
  ["M9", 13.34, 249.65], ["M9", 13.34, 255.65], ["M9", 13.34, 261.65], ["M9", 24.14, 249.65], ["M9", 24.14, 255.65], ["M9", 24.14, 261.65],
  ["M9", 78.14, 249.65], ["M9", 78.14, 255.65], ["M9", 78.14, 261.65], ["M9", 88.94, 249.65], ["M9", 88.94, 255.65], ["M9", 88.94, 261.65],
  ["M9", 142.94, 249.65], ["M9", 142.94, 255.65], ["M9", 142.94, 261.65], ["M9", 153.74, 249.65], ["M9", 153.74, 255.65], ["M9", 153.74, 261.65],
  ["M9", 207.74, 249.65], ["M9", 207.74, 255.65], ["M9", 207.74, 261.65], ["M9", 218.54, 249.65], ["M9", 218.54, 255.65], ["M9", 218.54, 261.65],
  ["M9", 272.54, 249.65], ["M9", 272.54, 255.65], ["M9", 272.54, 261.65], ["M9", 283.34, 249.65], ["M9", 283.34, 255.65], ["M9", 283.34, 261.65],
  ["M9", 337.34, 249.65], ["M9", 337.34, 255.65], ["M9", 337.34, 261.65], ["M9", 348.14, 249.65], ["M9", 348.14, 255.65], ["M9", 348.14, 261.65],
  ["M9", 402.14, 249.65], ["M9", 402.14, 255.65], ["M9", 402.14, 261.65], ["M9", 412.94, 249.65], ["M9", 412.94, 255.65], ["M9", 412.94, 261.65],
  ["M9", 466.94, 249.65], ["M9", 466.94, 255.65], ["M9", 466.94, 261.65], ["M9", 477.74, 249.65], ["M9", 477.74, 255.65], ["M9", 477.74, 261.65],
  ["M9", 531.74, 249.65], ["M9", 531.74, 255.65], ["M9", 531.74, 261.65], ["M9", 542.54, 249.65], ["M9", 542.54, 255.65], ["M9", 542.54, 261.65],
]
