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
hold   = { scan_en = 0, scan_mode = 0, "u_line*/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL ties the chain outputs low and feeds each partition's first chain from its scan_in port, which the layout feeds from the end of the top's own segment"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The partitions' memories count in each copy's own run, which gives every
# fakeram instance 0.5 mW (two of twelve enabled at 3 mW).
[power]

# The top is fed from flip-chip microbumps in 10 rows and 17 columns, 32.4 um
# apart across and 27.3 um apart up, VDD and VSS alternating like a
# checkerboard. Each 16 um pad lies over two M9 straps of its own net, which
# it feeds at its centre and 6 um above and below.
sources.VDD = [
  ["M9", 7.94, 7.63], ["M9", 7.94, 13.63], ["M9", 7.94, 19.63], ["M9", 18.74, 7.63], ["M9", 18.74, 13.63], ["M9", 18.74, 19.63],
  ["M9", 72.74, 7.63], ["M9", 72.74, 13.63], ["M9", 72.74, 19.63], ["M9", 83.54, 7.63], ["M9", 83.54, 13.63], ["M9", 83.54, 19.63],
  ["M9", 137.54, 7.63], ["M9", 137.54, 13.63], ["M9", 137.54, 19.63], ["M9", 148.34, 7.63], ["M9", 148.34, 13.63], ["M9", 148.34, 19.63],
  ["M9", 202.34, 7.63], ["M9", 202.34, 13.63], ["M9", 202.34, 19.63], ["M9", 213.14, 7.63], ["M9", 213.14, 13.63], ["M9", 213.14, 19.63],
  ["M9", 267.14, 7.63], ["M9", 267.14, 13.63], ["M9", 267.14, 19.63], ["M9", 277.94, 7.63], ["M9", 277.94, 13.63], ["M9", 277.94, 19.63],
  ["M9", 331.94, 7.63], ["M9", 331.94, 13.63], ["M9", 331.94, 19.63], ["M9", 342.74, 7.63], ["M9", 342.74, 13.63], ["M9", 342.74, 19.63],
  ["M9", 396.74, 7.63], ["M9", 396.74, 13.63], ["M9", 396.74, 19.63], ["M9", 407.54, 7.63], ["M9", 407.54, 13.63], ["M9", 407.54, 19.63],
  ["M9", 461.54, 7.63], ["M9", 461.54, 13.63], ["M9", 461.54, 19.63], ["M9", 472.34, 7.63], ["M9", 472.34, 13.63], ["M9", 472.34, 19.63],
  ["M9", 526.34, 7.63], ["M9", 526.34, 13.63], ["M9", 526.34, 19.63], ["M9", 537.14, 7.63], ["M9", 537.14, 13.63], ["M9", 537.14, 19.63],
  ["M9", 40.34, 34.91], ["M9", 40.34, 40.91], ["M9", 40.34, 46.91], ["M9", 51.14, 34.91], ["M9", 51.14, 40.91], ["M9", 51.14, 46.91],
  ["M9", 105.14, 34.91], ["M9", 105.14, 40.91], ["M9", 105.14, 46.91], ["M9", 115.94, 34.91], ["M9", 115.94, 40.91], ["M9", 115.94, 46.91],
  ["M9", 169.94, 34.91], ["M9", 169.94, 40.91], ["M9", 169.94, 46.91], ["M9", 180.74, 34.91], ["M9", 180.74, 40.91], ["M9", 180.74, 46.91],
  ["M9", 234.74, 34.91], ["M9", 234.74, 40.91], ["M9", 234.74, 46.91], ["M9", 245.54, 34.91], ["M9", 245.54, 40.91], ["M9", 245.54, 46.91],
  ["M9", 299.54, 34.91], ["M9", 299.54, 40.91], ["M9", 299.54, 46.91], ["M9", 310.34, 34.91], ["M9", 310.34, 40.91], ["M9", 310.34, 46.91],
  ["M9", 364.34, 34.91], ["M9", 364.34, 40.91], ["M9", 364.34, 46.91], ["M9", 375.14, 34.91], ["M9", 375.14, 40.91], ["M9", 375.14, 46.91],
  ["M9", 429.14, 34.91], ["M9", 429.14, 40.91], ["M9", 429.14, 46.91], ["M9", 439.94, 34.91], ["M9", 439.94, 40.91], ["M9", 439.94, 46.91],
  ["M9", 493.94, 34.91], ["M9", 493.94, 40.91], ["M9", 493.94, 46.91], ["M9", 504.74, 34.91], ["M9", 504.74, 40.91], ["M9", 504.74, 46.91],
  ["M9", 7.94, 62.17], ["M9", 7.94, 68.17], ["M9", 7.94, 74.17], ["M9", 18.74, 62.17], ["M9", 18.74, 68.17], ["M9", 18.74, 74.17],
  ["M9", 72.74, 62.17], ["M9", 72.74, 68.17], ["M9", 72.74, 74.17], ["M9", 83.54, 62.17], ["M9", 83.54, 68.17], ["M9", 83.54, 74.17],
  ["M9", 137.54, 62.17], ["M9", 137.54, 68.17], ["M9", 137.54, 74.17], ["M9", 148.34, 62.17], ["M9", 148.34, 68.17], ["M9", 148.34, 74.17],
  ["M9", 202.34, 62.17], ["M9", 202.34, 68.17], ["M9", 202.34, 74.17], ["M9", 213.14, 62.17], ["M9", 213.14, 68.17], ["M9", 213.14, 74.17],
  ["M9", 267.14, 62.17], ["M9", 267.14, 68.17], ["M9", 267.14, 74.17], ["M9", 277.94, 62.17], ["M9", 277.94, 68.17], ["M9", 277.94, 74.17],
  ["M9", 331.94, 62.17], ["M9", 331.94, 68.17], ["M9", 331.94, 74.17], ["M9", 342.74, 62.17], ["M9", 342.74, 68.17], ["M9", 342.74, 74.17],
  ["M9", 396.74, 62.17], ["M9", 396.74, 68.17], ["M9", 396.74, 74.17], ["M9", 407.54, 62.17], ["M9", 407.54, 68.17], ["M9", 407.54, 74.17],
  ["M9", 461.54, 62.17], ["M9", 461.54, 68.17], ["M9", 461.54, 74.17], ["M9", 472.34, 62.17], ["M9", 472.34, 68.17], ["M9", 472.34, 74.17],
  ["M9", 526.34, 62.17], ["M9", 526.34, 68.17], ["M9", 526.34, 74.17], ["M9", 537.14, 62.17], ["M9", 537.14, 68.17], ["M9", 537.14, 74.17],
  ["M9", 40.34, 89.45], ["M9", 40.34, 95.45], ["M9", 40.34, 101.45], ["M9", 51.14, 89.45], ["M9", 51.14, 95.45], ["M9", 51.14, 101.45],
  ["M9", 105.14, 89.45], ["M9", 105.14, 95.45], ["M9", 105.14, 101.45], ["M9", 115.94, 89.45], ["M9", 115.94, 95.45], ["M9", 115.94, 101.45],
  ["M9", 169.94, 89.45], ["M9", 169.94, 95.45], ["M9", 169.94, 101.45], ["M9", 180.74, 89.45], ["M9", 180.74, 95.45], ["M9", 180.74, 101.45],
  ["M9", 234.74, 89.45], ["M9", 234.74, 95.45], ["M9", 234.74, 101.45], ["M9", 245.54, 89.45], ["M9", 245.54, 95.45], ["M9", 245.54, 101.45],
  ["M9", 299.54, 89.45], ["M9", 299.54, 95.45], ["M9", 299.54, 101.45], ["M9", 310.34, 89.45], ["M9", 310.34, 95.45], ["M9", 310.34, 101.45],
  ["M9", 364.34, 89.45], ["M9", 364.34, 95.45], ["M9", 364.34, 101.45], ["M9", 375.14, 89.45], ["M9", 375.14, 95.45], ["M9", 375.14, 101.45],
  ["M9", 429.14, 89.45], ["M9", 429.14, 95.45], ["M9", 429.14, 101.45], ["M9", 439.94, 89.45], ["M9", 439.94, 95.45], ["M9", 439.94, 101.45],
  ["M9", 493.94, 89.45], ["M9", 493.94, 95.45], ["M9", 493.94, 101.45], ["M9", 504.74, 89.45], ["M9", 504.74, 95.45], ["M9", 504.74, 101.45],
  ["M9", 7.94, 116.72], ["M9", 7.94, 122.72], ["M9", 7.94, 128.72], ["M9", 18.74, 116.72], ["M9", 18.74, 122.72], ["M9", 18.74, 128.72],
  ["M9", 72.74, 116.72], ["M9", 72.74, 122.72], ["M9", 72.74, 128.72], ["M9", 83.54, 116.72], ["M9", 83.54, 122.72], ["M9", 83.54, 128.72],
  ["M9", 137.54, 116.72], ["M9", 137.54, 122.72], ["M9", 137.54, 128.72], ["M9", 148.34, 116.72], ["M9", 148.34, 122.72], ["M9", 148.34, 128.72],
  ["M9", 202.34, 116.72], ["M9", 202.34, 122.72], ["M9", 202.34, 128.72], ["M9", 213.14, 116.72], ["M9", 213.14, 122.72], ["M9", 213.14, 128.72],
  ["M9", 267.14, 116.72], ["M9", 267.14, 122.72], ["M9", 267.14, 128.72], ["M9", 277.94, 116.72], ["M9", 277.94, 122.72], ["M9", 277.94, 128.72],
  ["M9", 331.94, 116.72], ["M9", 331.94, 122.72], ["M9", 331.94, 128.72], ["M9", 342.74, 116.72], ["M9", 342.74, 122.72], ["M9", 342.74, 128.72],
  ["M9", 396.74, 116.72], ["M9", 396.74, 122.72], ["M9", 396.74, 128.72], ["M9", 407.54, 116.72], ["M9", 407.54, 122.72], ["M9", 407.54, 128.72],
  ["M9", 461.54, 116.72], ["M9", 461.54, 122.72], ["M9", 461.54, 128.72], ["M9", 472.34, 116.72], ["M9", 472.34, 122.72], ["M9", 472.34, 128.72],
  ["M9", 526.34, 116.72], ["M9", 526.34, 122.72], ["M9", 526.34, 128.72], ["M9", 537.14, 116.72], ["M9", 537.14, 122.72], ["M9", 537.14, 128.72],
  ["M9", 40.34, 143.98], ["M9", 40.34, 149.98], ["M9", 40.34, 155.98], ["M9", 51.14, 143.98], ["M9", 51.14, 149.98], ["M9", 51.14, 155.98],
  ["M9", 105.14, 143.98], ["M9", 105.14, 149.98], ["M9", 105.14, 155.98], ["M9", 115.94, 143.98], ["M9", 115.94, 149.98], ["M9", 115.94, 155.98],
  ["M9", 169.94, 143.98], ["M9", 169.94, 149.98], ["M9", 169.94, 155.98], ["M9", 180.74, 143.98], ["M9", 180.74, 149.98], ["M9", 180.74, 155.98],
  ["M9", 234.74, 143.98], ["M9", 234.74, 149.98], ["M9", 234.74, 155.98], ["M9", 245.54, 143.98], ["M9", 245.54, 149.98], ["M9", 245.54, 155.98],
  ["M9", 299.54, 143.98], ["M9", 299.54, 149.98], ["M9", 299.54, 155.98], ["M9", 310.34, 143.98], ["M9", 310.34, 149.98], ["M9", 310.34, 155.98],
  ["M9", 364.34, 143.98], ["M9", 364.34, 149.98], ["M9", 364.34, 155.98], ["M9", 375.14, 143.98], ["M9", 375.14, 149.98], ["M9", 375.14, 155.98],
  ["M9", 429.14, 143.98], ["M9", 429.14, 149.98], ["M9", 429.14, 155.98], ["M9", 439.94, 143.98], ["M9", 439.94, 149.98], ["M9", 439.94, 155.98],
  ["M9", 493.94, 143.98], ["M9", 493.94, 149.98], ["M9", 493.94, 155.98], ["M9", 504.74, 143.98], ["M9", 504.74, 149.98], ["M9", 504.74, 155.98],
  ["M9", 7.94, 171.25], ["M9", 7.94, 177.25], ["M9", 7.94, 183.25], ["M9", 18.74, 171.25], ["M9", 18.74, 177.25], ["M9", 18.74, 183.25],
  ["M9", 72.74, 171.25], ["M9", 72.74, 177.25], ["M9", 72.74, 183.25], ["M9", 83.54, 171.25], ["M9", 83.54, 177.25], ["M9", 83.54, 183.25],
  ["M9", 137.54, 171.25], ["M9", 137.54, 177.25], ["M9", 137.54, 183.25], ["M9", 148.34, 171.25], ["M9", 148.34, 177.25], ["M9", 148.34, 183.25],
  ["M9", 202.34, 171.25], ["M9", 202.34, 177.25], ["M9", 202.34, 183.25], ["M9", 213.14, 171.25], ["M9", 213.14, 177.25], ["M9", 213.14, 183.25],
  ["M9", 267.14, 171.25], ["M9", 267.14, 177.25], ["M9", 267.14, 183.25], ["M9", 277.94, 171.25], ["M9", 277.94, 177.25], ["M9", 277.94, 183.25],
  ["M9", 331.94, 171.25], ["M9", 331.94, 177.25], ["M9", 331.94, 183.25], ["M9", 342.74, 171.25], ["M9", 342.74, 177.25], ["M9", 342.74, 183.25],
  ["M9", 396.74, 171.25], ["M9", 396.74, 177.25], ["M9", 396.74, 183.25], ["M9", 407.54, 171.25], ["M9", 407.54, 177.25], ["M9", 407.54, 183.25],
  ["M9", 461.54, 171.25], ["M9", 461.54, 177.25], ["M9", 461.54, 183.25], ["M9", 472.34, 171.25], ["M9", 472.34, 177.25], ["M9", 472.34, 183.25],
  ["M9", 526.34, 171.25], ["M9", 526.34, 177.25], ["M9", 526.34, 183.25], ["M9", 537.14, 171.25], ["M9", 537.14, 177.25], ["M9", 537.14, 183.25],
  ["M9", 40.34, 198.52], ["M9", 40.34, 204.52], ["M9", 40.34, 210.52], ["M9", 51.14, 198.52], ["M9", 51.14, 204.52], ["M9", 51.14, 210.52],
  ["M9", 105.14, 198.52], ["M9", 105.14, 204.52], ["M9", 105.14, 210.52], ["M9", 115.94, 198.52], ["M9", 115.94, 204.52], ["M9", 115.94, 210.52],
  ["M9", 169.94, 198.52], ["M9", 169.94, 204.52], ["M9", 169.94, 210.52], ["M9", 180.74, 198.52], ["M9", 180.74, 204.52], ["M9", 180.74, 210.52],
  ["M9", 234.74, 198.52], ["M9", 234.74, 204.52], ["M9", 234.74, 210.52], ["M9", 245.54, 198.52], ["M9", 245.54, 204.52], ["M9", 245.54, 210.52],
  ["M9", 299.54, 198.52], ["M9", 299.54, 204.52], ["M9", 299.54, 210.52], ["M9", 310.34, 198.52], ["M9", 310.34, 204.52], ["M9", 310.34, 210.52],
  ["M9", 364.34, 198.52], ["M9", 364.34, 204.52], ["M9", 364.34, 210.52], ["M9", 375.14, 198.52], ["M9", 375.14, 204.52], ["M9", 375.14, 210.52],
  ["M9", 429.14, 198.52], ["M9", 429.14, 204.52], ["M9", 429.14, 210.52], ["M9", 439.94, 198.52], ["M9", 439.94, 204.52], ["M9", 439.94, 210.52],
  ["M9", 493.94, 198.52], ["M9", 493.94, 204.52], ["M9", 493.94, 210.52], ["M9", 504.74, 198.52], ["M9", 504.74, 204.52], ["M9", 504.74, 210.52],
  ["M9", 7.94, 225.79], ["M9", 7.94, 231.79], ["M9", 7.94, 237.79], ["M9", 18.74, 225.79], ["M9", 18.74, 231.79], ["M9", 18.74, 237.79],
  ["M9", 72.74, 225.79], ["M9", 72.74, 231.79], ["M9", 72.74, 237.79], ["M9", 83.54, 225.79], ["M9", 83.54, 231.79], ["M9", 83.54, 237.79],
  ["M9", 137.54, 225.79], ["M9", 137.54, 231.79], ["M9", 137.54, 237.79], ["M9", 148.34, 225.79], ["M9", 148.34, 231.79], ["M9", 148.34, 237.79],
  ["M9", 202.34, 225.79], ["M9", 202.34, 231.79], ["M9", 202.34, 237.79], ["M9", 213.14, 225.79], ["M9", 213.14, 231.79], ["M9", 213.14, 237.79],
  ["M9", 267.14, 225.79], ["M9", 267.14, 231.79], ["M9", 267.14, 237.79], ["M9", 277.94, 225.79], ["M9", 277.94, 231.79], ["M9", 277.94, 237.79],
  ["M9", 331.94, 225.79], ["M9", 331.94, 231.79], ["M9", 331.94, 237.79], ["M9", 342.74, 225.79], ["M9", 342.74, 231.79], ["M9", 342.74, 237.79],
  ["M9", 396.74, 225.79], ["M9", 396.74, 231.79], ["M9", 396.74, 237.79], ["M9", 407.54, 225.79], ["M9", 407.54, 231.79], ["M9", 407.54, 237.79],
  ["M9", 461.54, 225.79], ["M9", 461.54, 231.79], ["M9", 461.54, 237.79], ["M9", 472.34, 225.79], ["M9", 472.34, 231.79], ["M9", 472.34, 237.79],
  ["M9", 526.34, 225.79], ["M9", 526.34, 231.79], ["M9", 526.34, 237.79], ["M9", 537.14, 225.79], ["M9", 537.14, 231.79], ["M9", 537.14, 237.79],
  ["M9", 40.34, 253.06], ["M9", 40.34, 259.06], ["M9", 40.34, 265.06], ["M9", 51.14, 253.06], ["M9", 51.14, 259.06], ["M9", 51.14, 265.06],
  ["M9", 105.14, 253.06], ["M9", 105.14, 259.06], ["M9", 105.14, 265.06], ["M9", 115.94, 253.06], ["M9", 115.94, 259.06], ["M9", 115.94, 265.06],
  ["M9", 169.94, 253.06], ["M9", 169.94, 259.06], ["M9", 169.94, 265.06], ["M9", 180.74, 253.06], ["M9", 180.74, 259.06], ["M9", 180.74, 265.06],
  ["M9", 234.74, 253.06], ["M9", 234.74, 259.06], ["M9", 234.74, 265.06], ["M9", 245.54, 253.06], ["M9", 245.54, 259.06], ["M9", 245.54, 265.06],
  ["M9", 299.54, 253.06], ["M9", 299.54, 259.06], ["M9", 299.54, 265.06], ["M9", 310.34, 253.06], ["M9", 310.34, 259.06], ["M9", 310.34, 265.06],
  ["M9", 364.34, 253.06], ["M9", 364.34, 259.06], ["M9", 364.34, 265.06], ["M9", 375.14, 253.06], ["M9", 375.14, 259.06], ["M9", 375.14, 265.06],
  ["M9", 429.14, 253.06], ["M9", 429.14, 259.06], ["M9", 429.14, 265.06], ["M9", 439.94, 253.06], ["M9", 439.94, 259.06], ["M9", 439.94, 265.06],
  ["M9", 493.94, 253.06], ["M9", 493.94, 259.06], ["M9", 493.94, 265.06], ["M9", 504.74, 253.06], ["M9", 504.74, 259.06], ["M9", 504.74, 265.06],
]
sources.VSS = [
  ["M9", 45.74, 7.63], ["M9", 45.74, 13.63], ["M9", 45.74, 19.63], ["M9", 56.54, 7.63], ["M9", 56.54, 13.63], ["M9", 56.54, 19.63],
  ["M9", 110.54, 7.63], ["M9", 110.54, 13.63], ["M9", 110.54, 19.63], ["M9", 121.34, 7.63], ["M9", 121.34, 13.63], ["M9", 121.34, 19.63],
  ["M9", 175.34, 7.63], ["M9", 175.34, 13.63], ["M9", 175.34, 19.63], ["M9", 186.14, 7.63], ["M9", 186.14, 13.63], ["M9", 186.14, 19.63],
  ["M9", 240.14, 7.63], ["M9", 240.14, 13.63], ["M9", 240.14, 19.63], ["M9", 250.94, 7.63], ["M9", 250.94, 13.63], ["M9", 250.94, 19.63],
  ["M9", 304.94, 7.63], ["M9", 304.94, 13.63], ["M9", 304.94, 19.63], ["M9", 315.74, 7.63], ["M9", 315.74, 13.63], ["M9", 315.74, 19.63],
  ["M9", 369.74, 7.63], ["M9", 369.74, 13.63], ["M9", 369.74, 19.63], ["M9", 380.54, 7.63], ["M9", 380.54, 13.63], ["M9", 380.54, 19.63],
  ["M9", 434.54, 7.63], ["M9", 434.54, 13.63], ["M9", 434.54, 19.63], ["M9", 445.34, 7.63], ["M9", 445.34, 13.63], ["M9", 445.34, 19.63],
  ["M9", 499.34, 7.63], ["M9", 499.34, 13.63], ["M9", 499.34, 19.63], ["M9", 510.14, 7.63], ["M9", 510.14, 13.63], ["M9", 510.14, 19.63],
  ["M9", 13.34, 34.91], ["M9", 13.34, 40.91], ["M9", 13.34, 46.91], ["M9", 24.14, 34.91], ["M9", 24.14, 40.91], ["M9", 24.14, 46.91],
  ["M9", 78.14, 34.91], ["M9", 78.14, 40.91], ["M9", 78.14, 46.91], ["M9", 88.94, 34.91], ["M9", 88.94, 40.91], ["M9", 88.94, 46.91],
  ["M9", 142.94, 34.91], ["M9", 142.94, 40.91], ["M9", 142.94, 46.91], ["M9", 153.74, 34.91], ["M9", 153.74, 40.91], ["M9", 153.74, 46.91],
  ["M9", 207.74, 34.91], ["M9", 207.74, 40.91], ["M9", 207.74, 46.91], ["M9", 218.54, 34.91], ["M9", 218.54, 40.91], ["M9", 218.54, 46.91],
  ["M9", 272.54, 34.91], ["M9", 272.54, 40.91], ["M9", 272.54, 46.91], ["M9", 283.34, 34.91], ["M9", 283.34, 40.91], ["M9", 283.34, 46.91],
  ["M9", 337.34, 34.91], ["M9", 337.34, 40.91], ["M9", 337.34, 46.91], ["M9", 348.14, 34.91], ["M9", 348.14, 40.91], ["M9", 348.14, 46.91],
  ["M9", 402.14, 34.91], ["M9", 402.14, 40.91], ["M9", 402.14, 46.91], ["M9", 412.94, 34.91], ["M9", 412.94, 40.91], ["M9", 412.94, 46.91],
  ["M9", 466.94, 34.91], ["M9", 466.94, 40.91], ["M9", 466.94, 46.91], ["M9", 477.74, 34.91], ["M9", 477.74, 40.91], ["M9", 477.74, 46.91],
  ["M9", 531.74, 34.91], ["M9", 531.74, 40.91], ["M9", 531.74, 46.91], ["M9", 542.54, 34.91], ["M9", 542.54, 40.91], ["M9", 542.54, 46.91],
  ["M9", 45.74, 62.17], ["M9", 45.74, 68.17], ["M9", 45.74, 74.17], ["M9", 56.54, 62.17], ["M9", 56.54, 68.17], ["M9", 56.54, 74.17],
  ["M9", 110.54, 62.17], ["M9", 110.54, 68.17], ["M9", 110.54, 74.17], ["M9", 121.34, 62.17], ["M9", 121.34, 68.17], ["M9", 121.34, 74.17],
  ["M9", 175.34, 62.17], ["M9", 175.34, 68.17], ["M9", 175.34, 74.17], ["M9", 186.14, 62.17], ["M9", 186.14, 68.17], ["M9", 186.14, 74.17],
  ["M9", 240.14, 62.17], ["M9", 240.14, 68.17], ["M9", 240.14, 74.17], ["M9", 250.94, 62.17], ["M9", 250.94, 68.17], ["M9", 250.94, 74.17],
  ["M9", 304.94, 62.17], ["M9", 304.94, 68.17], ["M9", 304.94, 74.17], ["M9", 315.74, 62.17], ["M9", 315.74, 68.17], ["M9", 315.74, 74.17],
  ["M9", 369.74, 62.17], ["M9", 369.74, 68.17], ["M9", 369.74, 74.17], ["M9", 380.54, 62.17], ["M9", 380.54, 68.17], ["M9", 380.54, 74.17],
  ["M9", 434.54, 62.17], ["M9", 434.54, 68.17], ["M9", 434.54, 74.17], ["M9", 445.34, 62.17], ["M9", 445.34, 68.17], ["M9", 445.34, 74.17],
  ["M9", 499.34, 62.17], ["M9", 499.34, 68.17], ["M9", 499.34, 74.17], ["M9", 510.14, 62.17], ["M9", 510.14, 68.17], ["M9", 510.14, 74.17],
  ["M9", 13.34, 89.45], ["M9", 13.34, 95.45], ["M9", 13.34, 101.45], ["M9", 24.14, 89.45], ["M9", 24.14, 95.45], ["M9", 24.14, 101.45],
  ["M9", 78.14, 89.45], ["M9", 78.14, 95.45], ["M9", 78.14, 101.45], ["M9", 88.94, 89.45], ["M9", 88.94, 95.45], ["M9", 88.94, 101.45],
  ["M9", 142.94, 89.45], ["M9", 142.94, 95.45], ["M9", 142.94, 101.45], ["M9", 153.74, 89.45], ["M9", 153.74, 95.45], ["M9", 153.74, 101.45],
  ["M9", 207.74, 89.45], ["M9", 207.74, 95.45], ["M9", 207.74, 101.45], ["M9", 218.54, 89.45], ["M9", 218.54, 95.45], ["M9", 218.54, 101.45],
  ["M9", 272.54, 89.45], ["M9", 272.54, 95.45], ["M9", 272.54, 101.45], ["M9", 283.34, 89.45], ["M9", 283.34, 95.45], ["M9", 283.34, 101.45],
  ["M9", 337.34, 89.45], ["M9", 337.34, 95.45], ["M9", 337.34, 101.45], ["M9", 348.14, 89.45], ["M9", 348.14, 95.45], ["M9", 348.14, 101.45],
  ["M9", 402.14, 89.45], ["M9", 402.14, 95.45], ["M9", 402.14, 101.45], ["M9", 412.94, 89.45], ["M9", 412.94, 95.45], ["M9", 412.94, 101.45],
  ["M9", 466.94, 89.45], ["M9", 466.94, 95.45], ["M9", 466.94, 101.45], ["M9", 477.74, 89.45], ["M9", 477.74, 95.45], ["M9", 477.74, 101.45],
  ["M9", 531.74, 89.45], ["M9", 531.74, 95.45], ["M9", 531.74, 101.45], ["M9", 542.54, 89.45], ["M9", 542.54, 95.45], ["M9", 542.54, 101.45],
  ["M9", 45.74, 116.72], ["M9", 45.74, 122.72], ["M9", 45.74, 128.72], ["M9", 56.54, 116.72], ["M9", 56.54, 122.72], ["M9", 56.54, 128.72],
  ["M9", 110.54, 116.72], ["M9", 110.54, 122.72], ["M9", 110.54, 128.72], ["M9", 121.34, 116.72], ["M9", 121.34, 122.72], ["M9", 121.34, 128.72],
  ["M9", 175.34, 116.72], ["M9", 175.34, 122.72], ["M9", 175.34, 128.72], ["M9", 186.14, 116.72], ["M9", 186.14, 122.72], ["M9", 186.14, 128.72],
  ["M9", 240.14, 116.72], ["M9", 240.14, 122.72], ["M9", 240.14, 128.72], ["M9", 250.94, 116.72], ["M9", 250.94, 122.72], ["M9", 250.94, 128.72],
  ["M9", 304.94, 116.72], ["M9", 304.94, 122.72], ["M9", 304.94, 128.72], ["M9", 315.74, 116.72], ["M9", 315.74, 122.72], ["M9", 315.74, 128.72],
  ["M9", 369.74, 116.72], ["M9", 369.74, 122.72], ["M9", 369.74, 128.72], ["M9", 380.54, 116.72], ["M9", 380.54, 122.72], ["M9", 380.54, 128.72],
  ["M9", 434.54, 116.72], ["M9", 434.54, 122.72], ["M9", 434.54, 128.72], ["M9", 445.34, 116.72], ["M9", 445.34, 122.72], ["M9", 445.34, 128.72],
  ["M9", 499.34, 116.72], ["M9", 499.34, 122.72], ["M9", 499.34, 128.72], ["M9", 510.14, 116.72], ["M9", 510.14, 122.72], ["M9", 510.14, 128.72],
  ["M9", 13.34, 143.98], ["M9", 13.34, 149.98], ["M9", 13.34, 155.98], ["M9", 24.14, 143.98], ["M9", 24.14, 149.98], ["M9", 24.14, 155.98],
  ["M9", 78.14, 143.98], ["M9", 78.14, 149.98], ["M9", 78.14, 155.98], ["M9", 88.94, 143.98], ["M9", 88.94, 149.98], ["M9", 88.94, 155.98],
  ["M9", 142.94, 143.98], ["M9", 142.94, 149.98], ["M9", 142.94, 155.98], ["M9", 153.74, 143.98], ["M9", 153.74, 149.98], ["M9", 153.74, 155.98],
  ["M9", 207.74, 143.98], ["M9", 207.74, 149.98], ["M9", 207.74, 155.98], ["M9", 218.54, 143.98], ["M9", 218.54, 149.98], ["M9", 218.54, 155.98],
  ["M9", 272.54, 143.98], ["M9", 272.54, 149.98], ["M9", 272.54, 155.98], ["M9", 283.34, 143.98], ["M9", 283.34, 149.98], ["M9", 283.34, 155.98],
  ["M9", 337.34, 143.98], ["M9", 337.34, 149.98], ["M9", 337.34, 155.98], ["M9", 348.14, 143.98], ["M9", 348.14, 149.98], ["M9", 348.14, 155.98],
  ["M9", 402.14, 143.98], ["M9", 402.14, 149.98], ["M9", 402.14, 155.98], ["M9", 412.94, 143.98], ["M9", 412.94, 149.98], ["M9", 412.94, 155.98],
  ["M9", 466.94, 143.98], ["M9", 466.94, 149.98], ["M9", 466.94, 155.98], ["M9", 477.74, 143.98], ["M9", 477.74, 149.98], ["M9", 477.74, 155.98],
  ["M9", 531.74, 143.98], ["M9", 531.74, 149.98], ["M9", 531.74, 155.98], ["M9", 542.54, 143.98], ["M9", 542.54, 149.98], ["M9", 542.54, 155.98],
  ["M9", 45.74, 171.25], ["M9", 45.74, 177.25], ["M9", 45.74, 183.25], ["M9", 56.54, 171.25], ["M9", 56.54, 177.25], ["M9", 56.54, 183.25],
  ["M9", 110.54, 171.25], ["M9", 110.54, 177.25], ["M9", 110.54, 183.25], ["M9", 121.34, 171.25], ["M9", 121.34, 177.25], ["M9", 121.34, 183.25],
  ["M9", 175.34, 171.25], ["M9", 175.34, 177.25], ["M9", 175.34, 183.25], ["M9", 186.14, 171.25], ["M9", 186.14, 177.25], ["M9", 186.14, 183.25],
  ["M9", 240.14, 171.25], ["M9", 240.14, 177.25], ["M9", 240.14, 183.25], ["M9", 250.94, 171.25], ["M9", 250.94, 177.25], ["M9", 250.94, 183.25],
  ["M9", 304.94, 171.25], ["M9", 304.94, 177.25], ["M9", 304.94, 183.25], ["M9", 315.74, 171.25], ["M9", 315.74, 177.25], ["M9", 315.74, 183.25],
  ["M9", 369.74, 171.25], ["M9", 369.74, 177.25], ["M9", 369.74, 183.25], ["M9", 380.54, 171.25], ["M9", 380.54, 177.25], ["M9", 380.54, 183.25],
  ["M9", 434.54, 171.25], ["M9", 434.54, 177.25], ["M9", 434.54, 183.25], ["M9", 445.34, 171.25], ["M9", 445.34, 177.25], ["M9", 445.34, 183.25],
  ["M9", 499.34, 171.25], ["M9", 499.34, 177.25], ["M9", 499.34, 183.25], ["M9", 510.14, 171.25], ["M9", 510.14, 177.25], ["M9", 510.14, 183.25],
  ["M9", 13.34, 198.52], ["M9", 13.34, 204.52], ["M9", 13.34, 210.52], ["M9", 24.14, 198.52], ["M9", 24.14, 204.52], ["M9", 24.14, 210.52],
  ["M9", 78.14, 198.52], ["M9", 78.14, 204.52], ["M9", 78.14, 210.52], ["M9", 88.94, 198.52], ["M9", 88.94, 204.52], ["M9", 88.94, 210.52],
  ["M9", 142.94, 198.52], ["M9", 142.94, 204.52], ["M9", 142.94, 210.52], ["M9", 153.74, 198.52], ["M9", 153.74, 204.52], ["M9", 153.74, 210.52],
  ["M9", 207.74, 198.52], ["M9", 207.74, 204.52], ["M9", 207.74, 210.52], ["M9", 218.54, 198.52], ["M9", 218.54, 204.52], ["M9", 218.54, 210.52],
  ["M9", 272.54, 198.52], ["M9", 272.54, 204.52], ["M9", 272.54, 210.52], ["M9", 283.34, 198.52], ["M9", 283.34, 204.52], ["M9", 283.34, 210.52],
  ["M9", 337.34, 198.52], ["M9", 337.34, 204.52], ["M9", 337.34, 210.52], ["M9", 348.14, 198.52], ["M9", 348.14, 204.52], ["M9", 348.14, 210.52],
  ["M9", 402.14, 198.52], ["M9", 402.14, 204.52], ["M9", 402.14, 210.52], ["M9", 412.94, 198.52], ["M9", 412.94, 204.52], ["M9", 412.94, 210.52],
  ["M9", 466.94, 198.52], ["M9", 466.94, 204.52], ["M9", 466.94, 210.52], ["M9", 477.74, 198.52], ["M9", 477.74, 204.52], ["M9", 477.74, 210.52],
  ["M9", 531.74, 198.52], ["M9", 531.74, 204.52], ["M9", 531.74, 210.52], ["M9", 542.54, 198.52], ["M9", 542.54, 204.52], ["M9", 542.54, 210.52],
  ["M9", 45.74, 225.79], ["M9", 45.74, 231.79], ["M9", 45.74, 237.79], ["M9", 56.54, 225.79], ["M9", 56.54, 231.79], ["M9", 56.54, 237.79],
  ["M9", 110.54, 225.79], ["M9", 110.54, 231.79], ["M9", 110.54, 237.79], ["M9", 121.34, 225.79], ["M9", 121.34, 231.79], ["M9", 121.34, 237.79],
  ["M9", 175.34, 225.79], ["M9", 175.34, 231.79], ["M9", 175.34, 237.79], ["M9", 186.14, 225.79], ["M9", 186.14, 231.79], ["M9", 186.14, 237.79],
  ["M9", 240.14, 225.79], ["M9", 240.14, 231.79], ["M9", 240.14, 237.79], ["M9", 250.94, 225.79], ["M9", 250.94, 231.79], ["M9", 250.94, 237.79],
  ["M9", 304.94, 225.79], ["M9", 304.94, 231.79], ["M9", 304.94, 237.79], ["M9", 315.74, 225.79], ["M9", 315.74, 231.79], ["M9", 315.74, 237.79],
  ["M9", 369.74, 225.79], ["M9", 369.74, 231.79], ["M9", 369.74, 237.79], ["M9", 380.54, 225.79], ["M9", 380.54, 231.79], ["M9", 380.54, 237.79],
  ["M9", 434.54, 225.79], ["M9", 434.54, 231.79], ["M9", 434.54, 237.79], ["M9", 445.34, 225.79], ["M9", 445.34, 231.79], ["M9", 445.34, 237.79],
  ["M9", 499.34, 225.79], ["M9", 499.34, 231.79], ["M9", 499.34, 237.79], ["M9", 510.14, 225.79], ["M9", 510.14, 231.79], ["M9", 510.14, 237.79],
  ["M9", 13.34, 253.06], ["M9", 13.34, 259.06], ["M9", 13.34, 265.06], ["M9", 24.14, 253.06], ["M9", 24.14, 259.06], ["M9", 24.14, 265.06],
  ["M9", 78.14, 253.06], ["M9", 78.14, 259.06], ["M9", 78.14, 265.06], ["M9", 88.94, 253.06], ["M9", 88.94, 259.06], ["M9", 88.94, 265.06],
  ["M9", 142.94, 253.06], ["M9", 142.94, 259.06], ["M9", 142.94, 265.06], ["M9", 153.74, 253.06], ["M9", 153.74, 259.06], ["M9", 153.74, 265.06],
  ["M9", 207.74, 253.06], ["M9", 207.74, 259.06], ["M9", 207.74, 265.06], ["M9", 218.54, 253.06], ["M9", 218.54, 259.06], ["M9", 218.54, 265.06],
  ["M9", 272.54, 253.06], ["M9", 272.54, 259.06], ["M9", 272.54, 265.06], ["M9", 283.34, 253.06], ["M9", 283.34, 259.06], ["M9", 283.34, 265.06],
  ["M9", 337.34, 253.06], ["M9", 337.34, 259.06], ["M9", 337.34, 265.06], ["M9", 348.14, 253.06], ["M9", 348.14, 259.06], ["M9", 348.14, 265.06],
  ["M9", 402.14, 253.06], ["M9", 402.14, 259.06], ["M9", 402.14, 265.06], ["M9", 412.94, 253.06], ["M9", 412.94, 259.06], ["M9", 412.94, 265.06],
  ["M9", 466.94, 253.06], ["M9", 466.94, 259.06], ["M9", 466.94, 265.06], ["M9", 477.74, 253.06], ["M9", 477.74, 259.06], ["M9", 477.74, 265.06],
  ["M9", 531.74, 253.06], ["M9", 531.74, 259.06], ["M9", 531.74, 265.06], ["M9", 542.54, 253.06], ["M9", 542.54, 259.06], ["M9", 542.54, 265.06],
]
