.. ===========================================================================
.. ruston_slc_outline.rst: top outline sized from its contents
.. ===========================================================================

==================================
Ruston-SLC top-level outline
==================================

1. Runs
=======

Release 1.0's margins were 12 um, fixed before the top's contents were
known, and at the end of routing they held 28.1% (west) and 45.4% (east)
of their rows. With the repeater settings of this release (run record
Ruston-SLC top-level repeaters) the top was routed on three outlines. The
densities are cells and taps over the region's rows, taken on the routed
database. Setup and hold are the flow's figures on its own extraction
after the eco stage, at SS and FF.

============  ============  ================  =============  =============  ==============
Run           Margins (um)  Outline (um)      West / east    Setup / hold   Result
============  ============  ================  =============  =============  ==============
top_route_9   12.0 / 12.0   545.4 x 272.7     24.5% / 39.3%  +48.2 / +10.0  routed
top_route_10  6.0 / 8.5     535.896 x 267.84  57.9% / 61.3%  +63.7 / +10.4  routed
top_route_11  5.94 / 8.64   536.004 x 267.84  58.1% / 58.3%  +56.9 / +10.9  sign-off, part
top_route_12  5.94 / 8.64   536.004 x 267.84  58.4% / 58.6%  +83.8 / +10.7  sign-off
top_route_13  5.832 / 8.64  535.896 x 267.84  61.0% / 58.3%  +57.6 / +10.9  routed
top_route_14  5.94 / 8.64   536.004 x 267.84  58.4% / 58.7%  +78.9 / +12.9  sign-off
============  ============  ================  =============  =============  ==============

Run 10's contents (759.7 and 1,203.7 um2) sized the margins at 60%, as
the specification's section 6.4 derives. Run 11's sign-off run of the
timing and layout groups alone failed one capacitance limit, which the
design repair after the clock tree then cured. Run 12's whole sign-off
runs of both levels passed every check but the record, whose figures
this release renews.
Run 13 tried the 108 sites that a rounding of run 10's west figure gives,
and read 61.0%, so the 110 sites of runs 11 and 12 stayed. Run 12's
sign-off read hold +9.6 ps at FF where the flow read +10.7 ps, under the
10 ps margin of the specification, so run 14 repairs hold to 12 ps on the
global routes and in the eco stage. Run 14 is release 1.1, made again
from an empty build folder in the clean build (sign-off summary). Since
then the top's routed stages extract as sign-off does and repair hold to
10 ps again (run record Ruston-SLC flow and sign-off extraction).

2. Sign-off of runs 12 and 14
=============================

The whole sign-off run of run 12 gave setup +79.3 ps at SS, hold +9.6 ps
at FF, clock slew 50.2 ps at TT (limit 60 ps, at
u_dec_merge.hold_word[1][7]) and port skew 30.9 ps on clk_core at SS
(limit 50 ps). That of run 14, in the clean build, gave setup +64.3 ps,
hold +12.7 ps, clock slew 51.3 ps at the same pin and port skew 33.4 ps.
The slew was 33.3 ps in release 1.0. The east margin's
registers now stand in a strip 7.56 um wide, so its leaf clusters stretch
further along it. The clock tree record (run record Ruston-SLC
top-level clock tree) did not bear that cause out. It traced the spread
and the slew to the builder's buffers zigzagging between the row
channels' heights, and the tree of release 1.2 reads 31.1 ps of skew and
20.8 ps of slew.

Flat timing read setup +31.3 ps at SS against +79.3 ps on the views in
run 12, and +15.1 ps against +64.3 ps in run 14, on the path from
u_rpt_merge.rpt_data[43] to its port. Flat timing counts
the partitions' registers in the mean that picks the port budget's
reference, which moved in run 12 from u_rpt_merge.pack_error[1][50] at
1,359.3 ps to u_line0/u_gain.g_i[7] at 1,338.5 ps, and the reconvergence
credit of the capture path fell from 43.8 to 12.0 ps with it. Under the sign-off
extraction the top's registers reach clk_core at 401.1 ps on average
against 384.6 ps in release 1.0, while the partitions' clock pins stand
at 200 to 210 ps in both, so the top's registers now arrive about 60 ps
after the partitions' own registers. This spread is not a limit of the
specification, and both readings pass, but it was listed as a weakness in
the README of release 1.1. Release 1.2 balances the two on the routed
clock, and flat setup there is the partition's own path at +48.9 ps.

3. IR drop
==========

The bump pattern was generated anew for the outline by
scripts/bump_sources.py (55 VDD bumps with 225 feed points, 60 VSS bumps
with 252). The ir check of run 12's whole sign-off run gave the figures
below, worst of VDD and VSS, against the top's 1.5% share.

=============================  ===========  ===========  ===========
Place                          Release 1.0  Run 12       Run 14
=============================  ===========  ===========  ===========
Margins                        0.63%        0.72%        0.73%
Row channels and south strip   ..           0.73%        0.74%
Column channel                 0.87%        0.30%        0.30%
North strip                    0.85%        0.70%        0.70%
Partition supply pins          1.05%        1.19%        1.19%
=============================  ===========  ===========  ===========

The rise at the partitions' supply pins was not traced to its cause in
this release. The bump pads stand within 2.5 um of where they stood
relative to the partitions, and each partition draws the same 10.66 mW.
The M9 straps keep their pitch from the die's corner while the
partitions moved 6.06 um west, which changes the straps under each pad
and the paths from the pads to the partitions' M7 stacks. The IR record
later confirmed the strap positions as the cause, and M9 at a 10 um pitch
from the die's centre brings the pins to 1.04% (run record Ruston-SLC
top-level static IR drop, section 5).
