# =============================================================================
# slc_line.shared.toml: line partition settings of both grades
# =============================================================================

[files]
synth = "build/slc_line/synth/slc_line.v"
def   = "build/slc_line/final/slc_line.def"
gds   = "build/slc_line/final/slc_line.gds"

[[macro]]
name = "fakeram_256x64"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Outside shares of the clk_core period that the top spends on its side of
# each partition port, the same at both grades.
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name       = "rst_n"
modes      = ["func"]
input_pct  = [0, 30]

[[timing.port]]
name       = "tone_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "dec_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name       = "rpt_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name       = "acc_*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = "held_update"
modes      = ["func"]
output_pct = [0, 50]

[[timing.port]]
name       = "busy"
modes      = ["func"]
output_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port in shift, at a fifth of the 10 ns shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL ties the chain outputs low"

# The partition keeps the test-mode pin of its port list, but its only reset
# is rst_n, which comes from behind the top's synchronizer and its bypass.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "rst_n is the only reset, and scan_mode already bypasses the top's reset synchronizer ahead of it"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# A netlist that still names the withdrawn macro must fail the macro check.
[[fault]]
name    = "withdrawn_macro"
build   = "sed -i 's/^  fakeram_256x64 /  fakeram_256x128 /' build/slc_line/synth/slc_line.v"
command = "scripts/check_no_256x128.sh build/slc_line/synth/slc_line.v"
says    = "names fakeram_256x128"
needs   = ["build/slc_line/synth/slc_line.v"]
