.. ===========================================================================
.. grade_1100_trial.rst: placed trial at 0.909 ns and partition area
.. ===========================================================================

============================
Ruston-SLC 1.1 GHz trial
============================

1. Trial
========

The RTL with pilot-only tracking folded in (commit 6d80b09) was
synthesized and placed on both levels under the 1.1 GHz grade's
functional constraints, with scan flip-flops, clock gates, the 5%
derates and 30 ps of setup uncertainty. ``make trial`` then timed each
placed level at SS with ideal clocks and estimated wires, and reported
the worst path of each group and the endpoints below 0, -20 and -40 ps.
The run was made on the build of commit 6d80b09, whose trial reports
are no longer kept, so the figures are those written down from it.

At 1.0 GHz the partition's worst path (e conj(y) to the new gain) had
+49 ps, so at 0.909 ns it was expected to start about 42 ps short, and
the review of the grade put the top's ready paths at about +25 ps
(Ruston-SLC design review, finding G3). Neither estimate held. Both
levels met 0.909 ns with no failing endpoint. The worst path of each
group is given in the specification, section 12.4, and the main ones
below.

.. code-block:: text

   slc_line    inside              +39.9 ps  u_error.e_i[1] -> u_update.ey_ii[27]
   ruston_slc  ready paths         +67.7 ps  rpt_ready -> u_rpt_merge.rpt_tone[8]
   both        endpoints below 0, -20 and -40 ps: none

The estimates scaled the routed slack of release 1.3 by the period. The
trial's netlist was synthesized and placed to 0.909 ns, and in the build
of commit 6d80b09 the partition held 34.9% SLVT cells against 18.7% in
release 1.3. Because no path was short, no RTL change was made and no
spare cycle of the correction loop or the gain write-back is used. The
RTL of commit 6d80b09 is frozen for release 2.0 (specification, section
10.7).

2. Partition area at placement
==============================

The trial's placed partition held 3,436.1 um2 of cells against release
1.3's 3,218.2 um2, and its band reached 66.1%, over the floorplan check's
65% region limit. Three runs of the partition at 1.1 GHz, stopped after
placement, found the cause. With no data slew limit (e3) the partition
holds 3,224.7 um2, so the 150 ps limit that the grade's locked limits
require costs 211 um2, nearly all of it buffers and inverters. With the
placer's own repairs not kept (e4, -keep_resize_below_overflow 0),
design repair meets the slew limit in one pass after placement. Commit
837b1f5 keeps that setting. The figures of each run are given below.

======================  ===========  ===========  ===========
Figure                  e1           e3           e4
======================  ===========  ===========  ===========
Data slew limit         150 ps       none         150 ps
Placer's repairs        kept         kept         not kept
Cell area, placed       3,436.1 um2  3,224.7 um2  3,399.3 um2
Band density            66.1%        62.1%        64.9%
Setup at placement, SS  +39.9 ps     +41.1 ps     +47.8 ps
======================  ===========  ===========  ===========

Run e1 is the trial's partition. The development build of commit
efc59f2 places the partition with e4's settings and reads the same
+47.8 ps at placement (place_summary.rpt, worst slack 47.81 ps).

3. Before and after
===================

The table gives the worst setup at SS at 0.909 ns as estimated before
the trial, at placement, and after routing. The routed figures are from
the whole sign-off runs and the flat timing check (own-flat-timing) of
the development build of commit efc59f2.

==========================  ==========  ==========  ===============
Figure                      Estimate    Trial       Routed, efc59f2
==========================  ==========  ==========  ===============
Partition, worst path       about -42   +39.9 ps    +24.5 ps
Top, ready paths            about +25   +67.7 ps    +14.8 ps flat
Top, all paths              ..          +67.7 ps    +13.3 ps
Endpoints below 0 ps        ..          none        none
==========================  ==========  ==========  ===============

The routed top reads its worst path on the partition's timing views,
and the flat figure with each copy's own parasitics. At 1.0 GHz the
same layout reads +77.2 ps in the partition, +54.2 ps at the top and
+55.8 ps flat.

4. Not checked
==============

The trial times placed databases with ideal clocks at SS only, so hold,
clock skew and the routed wires are not in its figures. The top was
timed on the partition's timing view, not flat. The trial's own reports
are not kept, and its figures above are the ones recorded at the time.
The area runs e1, e3 and e4 were stopped after placement and were not
routed or signed off.
