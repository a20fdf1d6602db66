# =============================================================================
# ruston_slc.toml: sign-off of the top level at 1.0 GHz
# =============================================================================
include = ["signoff/ruston_slc.limits.toml", "signoff/ruston_slc.shared.toml"]
design  = "design.json"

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
report = "build/signoff/slc_line/report.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ruston_slc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruston_slc.shift.sdc"]
