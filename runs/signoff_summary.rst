.. ===========================================================================
.. signoff_summary.rst: clean build and whole sign-off runs of both levels
.. ===========================================================================

====================================
Clean build and whole sign-off runs
====================================

1. Clean build
==============

Commit d62be03 was cloned afresh with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL to
GDS, ran the sign-off command whole on each level, then the project's own
checks, the hand-off views, the cell breakdown and the routed pictures.
The command exited 0 after 1,784 s at 8 threads. The figures of both runs
were written to runs/signoff.csv, and the pictures committed are those of
this build. The wall time of each step is given below. The layout stages
are timed from their logs.

==============================================  ========
Step                                            Wall (s)
==============================================  ========
Kit copy, synthesis and equivalence, both       about 15
Partition layout, floorplan to GDS              about 35
Partition views, one corner a session           about 5
Top layout, floorplan to merged GDS             about 70
Sign-off command, slc_line (whole)              426
Sign-off command, ruston_slc (whole)            1,007
Own checks (make own-signoff slc_line-check)    139
Hand-off views (make handoff)                   19
Cell breakdown and routed pictures              12
Total (make signoff)                            1,784
==============================================  ========

Two clean builds came before it. The first, at commit 5efb16b, asked for a
recording run and a release run at once, which the sign-off command
refuses, so both level runs stopped at once and the flat timing check,
which reads them, failed. The release bars have run in a step of their
own since (section 3). The second, at commit 142084c, passed as this one
did in 1,465 s, with the same figures to the last digit, since the design
and layout scripts did not change between the two. Commit d62be03 changed
only the hand-off views, which now take the sign-off runs' extraction and
resolve the port budgets with the driving cells in place (run record
Hand-off views).

2. Verdicts and figures
=======================

Both levels give SIGNOFF PASS, the lock check included. The record check
is not applicable in a recording run. The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are given below.

================================  ==================  ======================
Figure                            slc_line            ruston_slc
================================  ==================  ======================
Setup slack, func SS              +49.2 ps            +66.4 ps
Setup slack, func TT / FF         +174.7 / +226.0 ps  +163.5 / +212.2 ps
Hold slack, func FF               +10.9 ps            +10.4 ps
Setup slack, shift SS             +7,421 ps           +798.5 ps
Clock skew / port skew at SS      18.8 / 9.1 ps       37.1 / 11.8 ps
Clock-pin slew at TT, worst       35.8 ps             33.3 ps
Mean clock arrival at SS          180 ps              357 ps (clk_core)
Static IR drop, VDD / VSS         0.20% / 0.18%       1.00% / 1.05%
Power at TT, workload             10.66 mW            92.46 mW (85.24 mW
                                                      in the partitions)
Synthesized cells                 21,870              10,497
Placed cells                      24,649              21,114
Cell area                         3,238 um2           2,941 um2
Die                               255.744 x 55.620    545.4 x 272.7 um
                                  um (14,224 um2)     (148,731 um2)
utilisation_pct                   84.5%               79.1%
Router violations, DRC            0, 0                0, 0
Coverage, lines / branches        100% / 100%         99.7% / 99.5%
Mutants, all / control            100% / 100%         100% / 100%
================================  ==================  ======================

The top's worst drop lies at the supply pins of u_line0 (VDD) and
u_line2 (VSS), where the partitions' M6 straps meet the top's M7 stacks.
The drops of the two levels add to 1.20% on VDD and 1.23% on VSS, within
the 2% of the requirements. The partition's power and IR figures, and the top's, rest
on the fakeram's typical-only abstract view and are estimates. DRC ran on
sampled windows (36 of 156 for the partition, 308 of 1,540 for the top),
and the markers of the rules that stock blocks break too are not judged.
The kit has no antenna rules, and LVS traces the GDS's metal to the
cells' pins with the fakeram as a black box.

The project's own checks passed, each after failing on its bad input.

==========================  =====================================================
Check                       Result
==========================  =====================================================
Scan shift                  slc_line 4 chains, 1,935 flops; ruston_slc 9 chains,
                            18,332 flops
Four-state reset            62 control outputs known after reset, RTL and netlist
SLVT share                  18.7% in slc_line, 10.2% in ruston_slc (limit 35%)
Floorplan                   partition logic utilization 52.2% at the
                            floorplan, 58.9% placed and 60.6% routed; regions
                            49 to 64%; 0 cells beyond a tap's reach
Channels                    10 channels, widest 9.936 um (limit 10 um)
Latencies                   gain write-back 13 cycles, correction loop 4
Flat timing                 setup +48.9 ps at SS, hold +10.4 ps at FF, 8 copies
No 256x128 macro            none in either netlist or routed DEF
==========================  =====================================================

3. Release runs
===============

``make release`` then ran the sign-off command with the release bars on
both levels in the same build, with the locked folder beside the clone.
It exited 0 after 1,401 s. Both levels passed every check, the lock and
the comparison with the figures just recorded included, and nothing was
open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       57 of 57 items passed, 0 s
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Earlier whole runs
=====================

Before this build the partition gave SIGNOFF PASS on route run 2 (setup
+37.2 ps, hold +10.8 ps) and the top SIGNOFF OPEN on route run 5, whose
static drop was 1.72% on VDD and 1.69% on VSS against 1.5%. The drop was
closed by the margin M5 pairs (run record of the top's static IR drop),
and the top's clock slew margin by the change to how clock buffers join
regions (run record of the top's clock pin slew).
