.. ===========================================================================
.. ruston_slc_clock_slew.rst: top-level clock slew, cause and fix
.. ===========================================================================

=====================================
Ruston-SLC top level: clock pin slew
=====================================

1. Margin before the fix
========================

The sign-off limit on clock pin slew is 60 ps at TT. Top run 5 passed at
57.5 ps, and top run 6 (the margin M5 pairs of the IR fix) at 58.0 ps, both
at the clock pin of u_rst_pipe.line_rst_n[0], so the margin was 2.0 to
2.5 ps. Top run 7, the same scripts on the partition with the sequencer's
start term, failed the clocks check of its whole sign-off run::

    FAIL  clocks       14 of 16 items passed, 310 s
            fail slew/func/TT: 67.111 ps (at most 60), u_rst_pipe.line_rst_n[0]$_SDFF_PP1_/CLK; 2 of 2852 pins over
            fail slew/shift/TT: 67.111 ps (at most 60), u_rst_pipe.line_rst_n[0]$_SDFF_PP1_/CLK; 2 of 2852 pins over

2. Cause
========

The two failing pins are the reset pipeline's registers for lines 0 and
1, which sit in the row channel above the first partition row, at x =
106.9 um and 122.6 um. Their leaf buffer, clkbuf_leaf_167_clk_core (a
BUFx4), stood at x = 11.1 um in the west margin, so it drove about 100 um of
wire. Its six siblings on the net clknet_7_0__f_clk_core serve the
ingress registers of the west margin.

The tree step lets a clock buffer join a placement region when every
grouped cell on its nets lies in that region. Counting every cell on its
nets, the leaf buffer saw its six siblings on its input net, which had
joined the west margin a moment earlier, and its two registers, which
belong to no region and did not count. It joined the west margin and was
legalized there, 100 um from its loads. Runs 5 and 6 had the same buffer
in the same place and passed by 2 ps only because of the wire's exact
route.

3. Fix
======

Clock buffers now join a region by their loads alone, and only when every
load lies in that region. The step repeats until no buffer joins, so
that a buffer whose leaf buffers have all joined follows them. The general
join of repair buffers skips clock buffers. In top run 8, 262 clock buffers
joined a region, and the leaf buffer of the reset pipeline stayed beside
its registers.

==========================  ===========  ===========  ===========
Figure                      Run 6        Run 7        Run 8
==========================  ===========  ===========  ===========
Clock slew at TT, worst     58.0 ps      67.1 ps      33.3 ps
Worst pin                   rst_pipe[0]  rst_pipe[0]  rpt_data[26]
Setup at SS (sign-off)      ..           +55.5 ps     +66.4 ps
Hold at FF (sign-off)       ..           +11.5 ps     +10.4 ps
Static drop, VDD / VSS      1.00/1.05%   1.00/1.05%   1.00/1.05%
==========================  ===========  ===========  ===========

Run 6 had the ir, clocks and electrical checks alone, run 7 a whole
sign-off run, and run 8 the slack, clocks and ir checks alone. Run 8's ir
check alone read 0.86% and 0.81%, because without a current partition run
beside it the partitions drew no power of their own. Its drop in the table
is from the whole run of the clean build, whose layout equals run 8's
(the same slacks and clock slew to the last digit). Run 7's
whole run also failed levels, because the sequencer's comment was edited
after its partition run, and record, since its figures moved; every other
check passed, DRC on 308 sampled windows included. The whole sign-off of
the clean build is recorded in the sign-off summary.
