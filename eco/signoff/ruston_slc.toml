# =============================================================================
# ECO tables of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Unchanged layout
# -----------------------------------------------------------------------------
# No partition port changes, so the top keeps release 1.2's routed database
# whole, and only its stream takes in the ECO'd partition's GDS. Its DEF is
# release 1.2's, byte for byte, and the frozen check refuses a start that
# equals the final layout ("frozen.start is the final layout itself"), so
# this configuration has no frozen table. make eco-top-unchanged compares
# the two DEFs instead, which holds the netlist, placement, pins, pin order,
# outline and clock tree all at once.

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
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
