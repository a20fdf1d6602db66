.. ===========================================================================
.. signoff_summary.rst: clean build and whole sign-off runs of both levels
.. ===========================================================================

====================================
Clean build and whole sign-off runs
====================================

1. Clean build
==============

Release 1.2 is commit 891f0f0. It was cloned afresh with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels
from the RTL to GDS, ran the sign-off command whole on each level, then
the project's own checks, the hand-off views, the cell breakdown, the
repeater census, the decap figures, the extraction comparison and the
routed pictures. The command exited 0 after 1,455 s at 8 threads. The
figures of both runs were written to runs/signoff.csv, and the pictures
committed are those of this build. The wall time of each step is given
below.

==============================================  ========
Step                                            Wall (s)
==============================================  ========
Kit, synthesis, equivalence and both layouts    204
Sign-off command, slc_line (whole)              377
Sign-off command, ruston_slc (whole)            695
Own checks (make own-signoff slc_line-check)    132
Hand-off views (make handoff)                   15
Breakdown, census, decap, extraction, pictures  32
Total (make signoff)                            1,455
==============================================  ========

The build of commit d0899b8 in the working folder, which has the same
design, constraints and scripts, gave the same figures in both whole
sign-off runs and the same results of every own check.

2. Verdicts and figures
=======================

Both levels give SIGNOFF PASS, the lock check included. The record check
is not applicable in a recording run. The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are given below, with the top of release
1.1 (commit 1e77c2c) beside them. The partition's layout differs from
release 1.1's only by its decap cells, and its figures are the same.

================================  ==================  ==================  ==================
Figure                            slc_line            ruston_slc          ruston_slc 1.1
================================  ==================  ==================  ==================
Setup slack, func SS              +49.2 ps            +54.8 ps            +64.3 ps
Setup slack, func TT / FF         +174.7 / +226.0 ps  +141.1 / +185.8 ps  +151.6 / +192.8 ps
Hold slack, func FF               +10.9 ps            +10.7 ps            +12.7 ps
Setup slack, shift SS             +7,421 ps           +900.1 ps           +905.5 ps
Hold slack, shift FF              +10.9 ps            +10.7 ps            +12.7 ps
Clock skew / port skew at SS      18.8 / 9.1 ps       31.1 / 13.5 ps      53.1 / 33.4 ps
Clock-pin slew at TT, worst       35.8 ps             20.8 ps             51.3 ps
Mean clock arrival at SS          180 ps              384 ps (clk_core)   375 ps (clk_core)
Static IR drop, VDD / VSS         0.21% / 0.18%       1.02% / 1.04%       1.19% / 1.14%
Power at TT, workload             10.66 mW            92.12 mW            92.25 mW
Synthesized cells                 21,870              10,497              10,497
Placed cells                      24,649              14,396              14,616
Cell area                         3,238 um2           2,349 um2           2,342 um2
Decap cells, capacitance          10,219, 15.36 pF    71,660, 257.9 pF    none
Die                               255.744 x 55.620    536.004 x 267.84    536.004 x 267.84
                                  um (14,224 um2)     um (143,563 um2)    um (143,563 um2)
utilisation_pct                   84.5%               81.5%               81.5%
Router violations, DRC            0, 0                0, 0                0, 0
Coverage, lines / branches        100% / 100%         99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control            100% / 100%         100% / 100%         100% / 100%
================================  ==================  ==================  ==================

The top's worst drop lies at the supply pins of u_line4 (VDD) and
u_line3 (VSS), where the partitions' M6 straps meet the top's M7 stacks.
The drops of the two levels add to 1.22% on VDD and 1.22% on VSS, within
the 2% of the requirements. The analysis with one gain and one history
macro enabled at 3 mW in every partition (own check own-ir-pair) reads
0.272% in the partition, 0.682% at the top and 0.954% in total. The
top's power includes 85.24 mW of the eight partitions, and the decap
cells' leakage (1.7 uW in all) is not in it. The partition's power and
IR figures, and the top's, rest on the fakeram's typical-only abstract
view and are estimates. DRC ran on sampled windows, and the markers of
the rules that stock blocks break too are not judged. The kit has no
antenna rules, and LVS traces the GDS's metal to the cells' pins with the
fakeram as a black box.

The project's own checks passed, each after failing on its bad input.

==========================  =====================================================
Check                       Result
==========================  =====================================================
Scan shift                  slc_line 4 chains, 1,935 flops; ruston_slc 9 chains,
                            18,332 flops
Four-state reset            62 control outputs known after reset, RTL and netlist
SLVT share                  18.7% in slc_line, 2.3% in ruston_slc (limit 35%)
Floorplan                   partition starting utilization 56.11% against
                            56 +/- 0.35%
Channels                    10 channels, widest 9.936 um (limit 10 um)
Latencies                   gain write-back 13 cycles, correction loop 4
Flat timing                 setup +48.9 ps at SS, hold +2.8 ps at FF, 8 copies
Partition port groups       26 groups within 2.0 ps or 1%, 2 explained
Boundary clock arrivals     8 classes, means -9.2 to +4.2 ps (limit 10 ps),
                            worst -27.5 ps (limit 30 ps)
Enabled macro pair IR       0.272% (0.5%), 0.682% (1.5%), 0.954% and 0.798%
                            flat (2.0%)
No 256x128 macro            none in either netlist or routed DEF
==========================  =====================================================

Flat timing's setup figure is the partition's own path
(u_update.ep_qi[0] to gain_new_q[11]), and its hold figure the top's
input eq_data[73], whose port budget flat timing counts from a
partition's register (specification, section 7.4). The hand-off views
passed every check at SS, TT and FF. The cell breakdown, the repeater
census, the decap figures and the extraction comparison are records,
given in cell_breakdown.rst, ruston_slc_repeaters.rst, decap.rst and
ruston_slc_extraction.rst.

3. Release runs
===============

``make release`` then ran the sign-off command with the release bars on
both levels in the same build, with the locked folder beside the clone.
It exited 0 after 1,218 s. Both levels passed every check, the lock and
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

Release 1.1, commit 1e77c2c, was signed off in a clean build in the same
way (make signoff in 2,029 s, make release in 1,571 s), with both levels
passing every check. Its top's figures are those of the last column
above. Release 1.0, commit d62be03, was signed off the same way (make
signoff in 1,784 s, make release in 1,401 s), and its figures are given
in the README and this summary at that commit. Before it the partition
gave SIGNOFF PASS on route run 2 and the top SIGNOFF OPEN on route run 5,
whose static drop was 1.72% on VDD and 1.69% on VSS against 1.5%.
