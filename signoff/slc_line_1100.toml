# =============================================================================
# slc_line_1100.toml: sign-off of the line partition at 1.1 GHz
# =============================================================================
include = ["signoff/slc_line_1100.limits.toml", "signoff/slc_line.shared.toml"]
design  = "designs/slc_line_1100.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slc_line_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slc_line.shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# At most two of the twelve macros are enabled in a cycle, at 3.3 mW each, so
# every instance carries an even 0.55 mW.
[power]
macro_mw.fakeram_256x64 = 0.55
