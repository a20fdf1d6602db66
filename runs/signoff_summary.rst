.. ===========================================================================
.. signoff_summary.rst: clean build and whole sign-off runs of both levels
.. ===========================================================================

====================================
Clean build and whole sign-off runs
====================================

1. Clean build
==============

Release 1.1 is commit 1e77c2c. It was cloned afresh with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both
levels from the RTL to GDS, ran the sign-off command whole on each level,
then the project's own checks, the hand-off views, the cell breakdown, the
repeater census, the extraction comparison and the routed pictures. The
command exited 0 after 2,029 s at 8 threads. The figures of both runs
were written to runs/signoff.csv, and the pictures committed are those of
this build. The wall time of each step is given below.

==============================================  ========
Step                                            Wall (s)
==============================================  ========
Kit copy, synthesis and equivalence, both       about 20
Partition layout, floorplan to GDS              about 56
Partition extraction (sign-off, parasitics)     about 107
Partition views, one corner a session           about 6
Top layout, floorplan to merged GDS             about 98
Sign-off command, slc_line (whole)              524
Sign-off command, ruston_slc (whole)            973
Own checks (make own-signoff slc_line-check)    190
Hand-off views (make handoff)                   23
Breakdown, census, extraction, pictures         25
Total (make signoff)                            2,029
==============================================  ========

The layout stages are timed from their logs.

A clean build of commit c4c1b97, which has the same design, constraints
and layout scripts, came before it. Its sign-off runs gave the same
figures, and its hand-off comparison failed on three ports through a full
adder, which commit 1e77c2c mended (run record Hand-off views, section
6). An attempt at commit 6ae5493 was stopped early, because the whole
sign-off run of its layout had shown hold at +9.6 ps, under the 10 ps
margin, and the top's hold repair moved to 12 ps.

This summary gives release 1.1 as built. Since then the top's routed
stages extract as sign-off does and repair hold to 10 ps again, the top's
M9 straps stand at a 10 um pitch from the die's centre, both levels hold
decap cells, and the top's clock tree is balanced to the partitions on the
routed clock (runs README, top_route_15 and later). The release 1.1
figures below no longer describe the current layout.

2. Verdicts and figures
=======================

Both levels give SIGNOFF PASS, the lock check included. The record check
is not applicable in a recording run. The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are given below, with the top of release
1.0 (commit d62be03) beside them. The partition is the same layout in
both releases.

================================  ==================  ==================  ==================
Figure                            slc_line            ruston_slc          ruston_slc 1.0
================================  ==================  ==================  ==================
Setup slack, func SS              +49.2 ps            +64.3 ps            +66.4 ps
Setup slack, func TT / FF         +174.7 / +226.0 ps  +151.6 / +192.8 ps  +163.5 / +212.2 ps
Hold slack, func FF               +10.9 ps            +12.7 ps            +10.4 ps
Setup slack, shift SS             +7,421 ps           +905.5 ps           +798.5 ps
Clock skew / port skew at SS      18.8 / 9.1 ps       53.1 / 33.4 ps      37.1 / 11.8 ps
Clock-pin slew at TT, worst       35.8 ps             51.3 ps             33.3 ps
Mean clock arrival at SS          180 ps              375 ps (clk_core)   357 ps (clk_core)
Static IR drop, VDD / VSS         0.20% / 0.18%       1.19% / 1.14%       1.00% / 1.05%
Power at TT, workload             10.66 mW            92.25 mW            92.46 mW
Synthesized cells                 21,870              10,497              10,497
Placed cells                      24,649              14,616              21,114
Cell area                         3,238 um2           2,342 um2           2,941 um2
Die                               255.744 x 55.620    536.004 x 267.84    545.4 x 272.7 um
                                  um (14,224 um2)     um (143,563 um2)    (148,731 um2)
utilisation_pct                   84.5%               81.5%               79.1%
Router violations, DRC            0, 0                0, 0                0, 0
Coverage, lines / branches        100% / 100%         99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control            100% / 100%         100% / 100%         100% / 100%
================================  ==================  ==================  ==================

The top's worst drop lies at the supply pins of u_line0 (VDD) and
u_line7 (VSS), where the partitions' M6 straps meet the top's M7 stacks.
The drops of the two levels add to 1.39% on VDD and 1.32% on VSS, within
the 2% of the requirements. The top's power includes 85.24 mW of the
eight partitions in both releases. The partition's power and IR figures,
and the top's, rest on the fakeram's typical-only abstract view and are
estimates. DRC ran on sampled windows, and the markers of the rules that
stock blocks break too are not judged. The kit has no antenna rules, and
LVS traces the GDS's metal to the cells' pins with the fakeram as a
black box.

The project's own checks passed, each after failing on its bad input.

==========================  =====================================================
Check                       Result
==========================  =====================================================
Scan shift                  slc_line 4 chains, 1,935 flops; ruston_slc 9 chains,
                            18,332 flops
Four-state reset            62 control outputs known after reset, RTL and netlist
SLVT share                  18.7% in slc_line, 2.2% in ruston_slc (limit 35%)
Floorplan                   partition starting utilization 56.11% against
                            56 +/- 0.35%, 58.9% placed and 60.6% routed;
                            regions 49 to 64%; 0 cells beyond a tap's reach
Channels                    10 channels, widest 9.936 um (limit 10 um)
Latencies                   gain write-back 13 cycles, correction loop 4
Flat timing                 setup +15.1 ps at SS, hold +10.9 ps at FF, 8 copies
Partition port groups       26 groups within 2.2 ps or 1%, 2 explained
No 256x128 macro            none in either netlist or routed DEF
==========================  =====================================================

Flat timing's setup figure is the top's output rpt_data[43], whose port
budget flat timing counts from a partition's register (run record
Ruston-SLC top-level outline, section 2). The hand-off views passed every
check at SS, TT and FF. The cell breakdown, the repeater census and the
extraction comparison are records, given in cell_breakdown.rst,
ruston_slc_repeaters.rst and partition_views.rst.

3. Release runs
===============

``make release`` then ran the sign-off command with the release bars on
both levels in the same build, with the locked folder beside the clone.
It exited 0 after 1,571 s. Both levels passed every check, the lock and
the comparison with the figures just recorded included, and nothing was
open.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       57 of 57 items passed, 0 s
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Earlier releases
===================

Release 1.0, commit d62be03, was signed off in a clean build in the same
way (make signoff in 1,784 s, make release in 1,401 s), with both levels
passing every check. Its figures are those of the last column above, and
its records are kept in the run records named there. Before it the
partition gave SIGNOFF PASS on route run 2 and the top SIGNOFF OPEN on
route run 5, whose static drop was 1.72% on VDD and 1.69% on VSS against
1.5%.
