# =============================================================================
# ruston_slc_1100.toml: sign-off of the top level at 1.1 GHz
# =============================================================================
include = ["signoff/ruston_slc_1100.limits.toml", "signoff/ruston_slc.shared.toml"]
design  = "designs/ruston_slc_1100.json"

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# The line partition, hardened once and placed eight times, and judged by
# its own run at this grade
[[macro]]
name   = "slc_line"
lef    = "$partition_views/slc_line.lef"
gds    = "build/slc_line/final/slc_line.gds"
lib    = { slow = "$partition_views/slc_line_ss.lib", typical = "$partition_views/slc_line_tt.lib", fast = "$partition_views/slc_line_ff.lib" }
report = "build/signoff/slc_line_1100/report.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ruston_slc_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruston_slc_1100.shift.sdc"]
