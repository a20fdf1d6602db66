# =============================================================================
# ECO tables of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# No partition port changes, so the top keeps release 1.2's routed database
# whole. Only its stream takes in the ECO'd partition's GDS.
[frozen]
start  = "build/ruston_slc/final/ruston_slc.def"
keep   = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes only the inside of the line partition, whose ports and abstract stay as in release 1.2"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
# The top changes nowhere.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Release 1.2: setup +54.795 ps at SS, hold +10.670 ps at FF. Each stays
# within 2 ps, and hold keeps the 10 ps margin.
[[goal]]
figure = "setup_slack_ns"
min = 0.052795
max = 0.056795

[[goal]]
figure = "hold_slack_ns"
min = 0.010
max = 0.012670
