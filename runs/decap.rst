.. ===========================================================================
.. decap.rst: decoupling cells of both levels
.. ===========================================================================

=================================
Ruston-SLC decoupling cells
=================================

1. Placement
============

Release 1.1 filled every free site of both levels with fill cells, and no
decap cell was placed. The finish stage of each level now gives every gap
of four sites or more the kit's decap cells (DECAPx10, x6, x4, x2 and x1,
largest first) and the rest fill cells, after detailed routing. Both kinds
carry only the rails, and each gap takes the threshold voltage of one of
its neighbours, as the fill did before (all 13,956 gaps of the partition
and 10,853 of the top, by the script of section 2). Because every gap that can hold one gets a decap cell, the free
sites beside the clock buffers and the macros' supply pins are all taken,
and the share of the capacitance that stands there is given below.

The cells go in after routing, in place of fill, and not before detailed
routing. On ASAP7 their first metal does not meet the routed nets, which
reach the cells' pins from M2. The router's own check over the whole of
each level (``detailed_route -check_only`` in the finish stage, which now
fails the stage on any violation) found none, and the sign-off DRC and LVS
pass at both levels. Placing them after routing leaves the routed nets as
they were, so the partition's timing views did not change. The
partition's libraries and abstract written after the change equal, byte
for byte, those written from release 1.1's layout just before it, and
its three extracted SPEF files carry the same parasitics once their name
maps are resolved. Only the name map is
shorter, since 61,871 fill cells became 10,219 decaps and 13,183 fill
cells.

2. Capacitance and leakage of a cell
====================================

The kit's Liberty has no decap cell, so the sign-off power counts none of
it. Each cell's capacitance and leakage were derived from its transistors
in the kit's CDL netlist (a cross-coupled pair whose gates hold VDD and
VSS), simulated in ngspice with the BSIM-CMG models of the TT corner at
0.70 V and 25 C, the conditions of the TT Liberty. The capacitance is the
imaginary part of the supply current at 100 MHz under a 1 V AC source,
over 2 pi f (the same at 1 GHz within 0.01%). The leakage is the DC supply
current times 0.70 V. ``scripts/decap_figures.py`` builds and runs the
deck and counts the cells of a final DEF. Its figures are given below.

=========  ================  ================  ================
Cell       R: fF, pW         L: fF, pW         SL: fF, pW
=========  ================  ================  ================
DECAPx1    0.396, 1.75       0.402, 2.31       0.406, 2.94
DECAPx2    0.791, 3.34       0.803, 4.54       0.813, 5.97
DECAPx4    1.583, 6.61       1.607, 8.99       1.625, 11.94
DECAPx6    2.374, 10.03      2.410, 13.61      2.438, 18.14
DECAPx10   3.956, 16.47      4.017, 22.44      4.063, 30.08
=========  ================  ================  ================

3. Result per level
===================

The figures below come from the final layouts of line_route_decap and
top_route_m9_pads (runs README), read by ``scripts/decap_figures.py``. The
fill before is that of the same level without decap cells. A cell counts
as beside a clock buffer or gate, or beside a memory macro, when it lies
within 5 um of one.

=================================  ===========  ============
Figure                             slc_line     ruston_slc
=================================  ===========  ============
Fill cells before                  61,871       731,963
Fill area before                   1,702 um2    21,273 um2
Decap cells added                  10,219       71,736
Decap area                         1,420 um2    21,106 um2
Capacitance added                  15.36 pF     258.2 pF
Beside clock buffers and gates     12.38 pF     30.11 pF
Beside memory macros               7.59 pF      ..
Leakage added at TT                0.080 uW     1.10 uW
Fill cells left                    13,183       8,710
Fill area left                     282 um2      182 um2
=================================  ===========  ============

The partition holds 181 clock buffers and gates and 12 macros, and the
top 334 clock buffers and gates. The top's fill before is that of
top_route_m9_corner, which differs from top_route_m9_pads only in its M9
straps and the route stage's repair. The partition's decap cells take 83%
of its free area and the top's 99%, because the top's free sites lie in
long empty rows of the north strip and the channels. The whole block
adds 8 x 15.36 + 258.2 = 381 pF. The added leakage is 0.005% of the
partition's 1.60 mW of leakage at TT, and the sign-off power leaves it
out, since the Liberty lacks the cells.

4. Sign-off
===========

The whole sign-off run of the partition with its decap cells gave SIGNOFF
PASS, with every recorded figure equal to release 1.1's (setup +49.2 ps at
SS, hold +10.9 ps at FF, 3,238.2 um2 of cells, 10.66 mW). Its DRC ran on
the same 36 of 156 windows as release 1.1's and found no violation and the
same 13,830 markers of the rules that stock blocks break. At the top the
grid, routing, DRC and LVS groups were run on the layout with the decap
cells and the M9 pitch of the IR record (Ruston-SLC top-level static IR
drop, section 5). Their result lines are given below.

::

    PASS  grid         7 of 7 items passed, 93 s
    PASS  routing      6 of 6 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 210 s
            note: traced to their pins, and not checked inside: slc_line
    PASS  drc          3 of 3 items passed, 661 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 214244 markers lie in 14 rules that stock blocks break too, and are not judged

The top's stock markers lie in the same 14 rules as release 1.1's
213,502. M1.S.2 fell from 5,695 to 5,651, and the other rules moved by
under 1% or a few dozen markers, as the route stage's repair took other
paths. The whole sign-off run of the top on that layout then gave SIGNOFF
PASS, its IR as in the IR record and its power 92.24 mW against 92.25 mW.
The project's own checks (``make own-signoff`` and the partition's
floorplan check) passed once the floorplan check left decap cells out of
the logic-area utilization, as it leaves out fill. Counting them, it read
the routed partition at 86.6% and failed, and it now reads 60.6% as
before.

Placing decap cells by hand over five scan flops of the routed partition
gave 23 violations in the router's check (19 shorts and 4 spacing faults
on M1), so the check in the finish stage sees the cells' own metal.

5. Not checked
==============

The decap cells lower only the dynamic drop, which no check of the
project or of the sign-off command analyses, so their benefit is not
measured. The capacitance is the small-signal figure at the supply's
operating point, and the leakage is taken at 25 C only. The sign-off DRC
reads a sample of windows at each level, and the router's check covers
only the rules of the technology LEF.
