# =============================================================================
# ECO tables of the line partition
# =============================================================================

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The start is the routed, decap-filled partition of release 1.2, which the
# base flow rebuilds.
# The except list holds the new register, whose clock pin joins a clk_core
# leaf. The check counts no decap or fill cell, and fails on a name under
# except that matches no change, so the decap and fill cells that the ECO
# takes out from under its new cells are named here instead, as the stage's
# removed-cells report lists them (make eco-removed compares the two):
#   FILLER_170_4363    DECAPx10_ASAP7_75t_L
#   FILLER_178_3016    DECAPx10_ASAP7_75t_L
#   FILLER_178_3038    DECAPx2_ASAP7_75t_L
#   FILLER_186_2505    DECAPx4_ASAP7_75t_L
#   FILLER_186_2711    DECAPx2_ASAP7_75t_L
#   FILLER_189_2497    DECAPx2_ASAP7_75t_R
#   FILLER_189_2507    DECAPx2_ASAP7_75t_R
#   FILLER_189_2513    FILLER_ASAP7_75t_R
#   FILLER_189_3036    DECAPx10_ASAP7_75t_R
#   FILLER_190_2706    DECAPx1_ASAP7_75t_R
#   FILLER_190_2710    FILLERxp5_ASAP7_75t_R
#   FILLER_191_2715    DECAPx2_ASAP7_75t_R
#   FILLER_191_2721    FILLER_ASAP7_75t_R
#   FILLER_197_2444    DECAPx10_ASAP7_75t_R
[frozen]
start  = "build/slc_line/final/slc_line.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_seq.pilot_only$_SDFFE_PP0P_"]
reason = "the ECO takes out decap and fill cells only where its new cells stand, and its new register joins a clock leaf"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
# No start cell moves or goes; the figures count logic cells, so the decap
# and fill taken out and put back are not among them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The change's logic cells and their buffers, the refill not counted
[[goal]]
figure = "cells_added"
max = 39

# 15 nets whose pins change and the 11 new ones
[[goal]]
figure = "nets_rerouted"
max = 26

# Release 1.2: setup +49.232 ps at SS, hold +10.861 ps at FF. Each stays
# within 2 ps, and hold keeps the 10 ps margin.
[[goal]]
figure = "setup_slack_ns"
min = 0.047232
max = 0.051232

[[goal]]
figure = "hold_slack_ns"
min = 0.010
max = 0.012861
