.. ===========================================================================
.. signoff_summary.rst: whole sign-off runs of both levels
.. ===========================================================================

==============================
Whole sign-off runs
==============================

1. slc_line
===========

The partition's whole run was made on its routed layout (route run 2) with
the frozen RTL, and recorded in runs/signoff.csv. The layout was
synthesized from the RTL at commit 5a1380f. The frozen RTL differs from it
only in how the history row merge is written and in when the assertions
start, and the run's rtl and equiv checks prove the routed netlist equal
to both. The summary lines of the run are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS slc_line: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, record

The main figures of the run are given below.

==============================  ================
Figure                          Value
==============================  ================
Setup slack, func SS            +37.2 ps
Hold slack, func FF             +10.8 ps
Setup slack, func TT / FF       +199.1 / +244.4 ps
Clock skew / port skew          24.5 / 11.2 ps
Clock-pin slew at TT            36.9 ps
Power at TT, workload           10.65 mW
Static IR drop                  0.21% (1.44 mV)
utilisation_pct                 84.2%
Placed cells                    24,182
Router violations, DRC          0, 0
==============================  ================

ASAP7 has no antenna rules and the fakeram macro has no layout, so DRC
and LVS treat it as a black box. Its timing, power and IR figures rest on
a typical-only abstract view and are estimates.

2. ruston_slc
=============

The top's whole run was made on its routed layout (route run 5), with the
partition's views and GDS from the partition's passing run, and recorded
in runs/signoff.csv. Every check passes but static IR drop, which is open
in signoff/pending with its cause. The summary lines are given below.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, bench, crossings,
         coverage, placement, parasitics, electrical, slack, corners,
         gatesim, power, grid, macros, exceptions, clocks, constrained,
         sdc, lvs, routing, mutants, drc, levels, goals
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.7213 % (at most 1.5), 12 mV at clkbuf_leaf_181_clk_core
         fail drop/VSS: 1.6947 % (at most 1.5), 11.9 mV at clkbuf_leaf_59_clk_core
   SIGNOFF OPEN ruston_slc (not signed off): 28 passed; open: ir

The main figures of the run are given below.

==============================  ================
Figure                          Value
==============================  ================
Setup slack, func SS            +31.7 ps
Hold slack, func FF             +10.9 ps
Setup slack, func TT / FF       +143.8 / +197.9 ps
Clock skew / port skew          46.1 / 24.5 ps
Clock-pin slew at TT            57.5 ps
Mean clock latency at SS        441 ps
Power at TT, workload           92.1 mW (85.2 mW in the partitions)
Static IR drop, VDD / VSS       1.72% / 1.69%
Outline                         545.4 x 272.7 um
utilisation_pct                 79.2%
Placed cells of the top         21,205
Router violations, DRC          0, 0 (DRC on a sample of windows)
==============================  ================

The drop of a partition (0.21%) and of the top (1.72%) add to 1.93%,
within the requirements' 2% for each rail, but the top misses its own
share of 1.5%. The worst points are clock leaf buffers in the 12 um east
and west margins, where the grid has one M5 pair and short via stacks to
M8. Denser bump rows (27.3 um instead of 34.1 um) did not lower it, so
the next change is the margins' grid.
