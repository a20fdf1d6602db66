.. ===========================================================================
.. ruston_slc_place.rst: first placements of the top level
.. ===========================================================================

==================================
Top-level placement, runs 1 to 8
==================================

1. Set-up
=========

The runs take the top's synthesized netlist with every partition as a
black box, and an abstract and slow-corner timing model of slc_line
written from the partition's placed DEF (before its clock tree, so the
model's clocks are ideal). The stages are floorplan, pins, scan swap,
power grid, first placement with scan stitching, and timing-driven
placement with repair. A global route on M2 to M7 follows, for the
crossing counts of the channels.

The outline is 545.40 x 272.70 um (2.00 to 1). The channels measure 9.864
to 9.936 um after the partitions are put on the track grid. The figures
below come from ``make ruston_slc-reports``, with the reports in
build/ruston_slc/reports.

2. Run 1: regions by register name
==================================

The ingress, the merges and the AXI4-Lite path were held to their
margins by the instance names of their modules. Timing met (WNS +84.8 ps
on clk_core), but the global route overflowed by 42,675 tracks on 33,677
gcell edges, almost all within 20 um of the east and west die edges. The
crossing report of that run showed every channel end carrying more nets
than it has horizontal tracks:

::

  Corridor     Line             M2     M4     M6  Tracks    Nets     Use
  channel_01   east_end        256    205    154     615     748  121.6%
  channel_12   east_end        257    206    155     618     772  124.9%
  channel_12   east_middle     257    206    155     618      47    7.6%

The cells in the east end of the macro-facing channel (channel 1 to 2,
x from 450 to 533 um) numbered 2,603. Synthesis keeps module names on
registers only, so the regions took 2,403 registers and left every gate of
the merges and the ingress free. The placer put these gates next to their
registers, which spilled from the 11 um margins into the channel mouths,
and every channel end then carried 600 to 770 nets into the margin.

3. Run 2: regions grown over their fan-in
=========================================

A gate now joins a region when every load of its outputs is already in
that region. Repeated, this takes in the exclusive fan-in logic of each
region's registers: 3,169 cells in the west margin, 4,238 in the east
margin and 884 in the north strip, with 686 left free (reset and clock
gate fan-out, partition reset pipeline, shared enables).

The overflow fell to zero. The tightest gcell is at the east end of
channel 1 to 2, at 137% of what detailed routing can fill.

==========================  =========  =========
Figure                      Run 1      Run 2
==========================  =========  =========
Global-route overflow       42,675     0
Worst setup, clk_core (ps)  +84.8      +79.3
Worst setup, clk_cfg (ps)   ..         +397.4
==========================  =========  =========

4. Run 3: partition at 55.62 um
===============================

The partition's placed DEF grew from 55.08 to 55.62 um in height, and the
outline script kept the 2:1 outline by narrowing both strips from 11.34 to
10.26 um. The global route had one track of overflow left. The worst
clk_core path runs from u_line0's rpt_valid (west column, row 0) across
the die through six buffers into the report merge's packing logic in the
east margin (242 ps of it is the partition's clock-to-output).

The crossing counts of run 3 are given below for the middle of each
column, where the tracks of a corridor are M2, M4 and M6 together.

============  ======  ==================  ==================
Corridor      Tracks  West column (nets)  East column (nets)
============  ======  ==================  ==================
South strip   641     3                   2
Channel 0-1   616     154                 110
Channel 1-2   618     3                   46
Channel 2-3   617     145                 158
North strip   638     23                  0
============  ======  ==================  ==================

5. Run 4: scan segment ends
===========================

A timing run that weights data for sign-off's wire and crosstalk effects
showed one failing path, from u_rpt_merge.pack_error[3][61] in the east
margin to u_line0's scan_in[0], 590 um apart through 38 buffers (-132 ps).
Chain 0 had been ordered nearest-first from its scan_in pin, so its last
flop was whichever was left over, and the partition input is timed at the
full clock rate in the functional mode with a 500 ps budget outside. Each
segment now ends on its flop nearest the end pin, and any long hop falls
between two flops, which have a whole cycle. The same partition views as
run 3 give:

==========================  =========  =========
Figure                      Run 3      Run 4
==========================  =========  =========
Global-route overflow       1          0
Worst setup, clk_core (ps)  +96.5      +79.7
Worst setup, clk_cfg (ps)   +273.1     +355.2
Top cells, taps excluded    ..         17,532
==========================  =========  =========

The slack moves between runs 3 and 4 with the partition's own placed DEF,
which changed its arcs between the runs. The worst path of run 4 runs from
rpt_ready (east edge, 550 ps outside) through 11 cells to
u_rpt_merge.line_ready[0], 71 um away, with its buffers in the mouth of
channel 1 to 2. Threshold-voltage shares of the top's cells are 87.4% RVT,
8.2% LVT and 4.3% SLVT.

6. Run 5: new top netlist
=========================

With the same scripts on a newer top netlist and partition DEF, the worst
clk_core slack fell to +18.1 ps (clk_cfg +382.4 ps, overflow 0). Every
path within 50 ps of failing starts at rpt_ready:

::

     Slack  Cells   Span um   Wire um  Start -> end / areas passed
      18.1     15     102.5     251.7  rpt_ready -> u_rpt_merge.line_ready[0]$_DFF_P_/D
      24.9     11      35.5     119.0  rpt_ready -> u_rpt_merge.line_ready[3]$_DFF_P_/D
      39.9     12      21.6      89.0  rpt_ready -> u_rpt_merge.fill[5][1]$_DFF_P_/D

rpt_ready is not captured by a register at its pin. It forms the merge's
send condition, which reaches the fill counters and line_ready registers of
all eight lines through up to 15 cells, spread 270 um along the east margin,
after 550 ps outside. The Ruston-SLC interface (section 1) asks for a
register next to every input pin, so the fix belongs in the report merge's
RTL (a registered ready with a skid entry). dec_ready feeds the decision
merge in the same way (9 cells, +65.6 ps).

7. Run 6: strips as the specification gives
============================================

The outline script had shared the spare height equally between the two
strips (10.26 um each). The specification's floorplan keeps the south
strip at 2.16 um and gives the rest to the north strip, which holds the
AXI4-Lite logic, so the script now does the same. With the partition at
55.62 um the north strip is 18.36 um. The channels measure 9.864 to 9.936
um. On a newer top netlist the worst clk_core slack is +74.1 ps, from
dec_ready to u_dec_merge.dec_data[24] (11 cells, 277 um of wire through
the mouth of channel 0 to 1), with clk_cfg at +381.6 ps and no overflow.
The south strip now has 134 horizontal tracks and carries 3 or 4 nets at
each crossing line.

8. Runs 7 and 8: scan_en left untimed
======================================

The layout leaves scan_en free of its case analysis, so that repair
buffers it, but the SDC gives it no delay, since sign-off holds it
constant in both modes. Its 2,417 SE pins are therefore unconstrained
endpoints in the layout. Run 7 gave scan_en the scan inputs' 500 ps as a
layout-only delay. The SE pins in the far corners, 430 um from the pin
under the column channel, then missed by 18.9 ps, repair added 1,093 cells
to the top, and the global route overflowed by 516 tracks. No sign-off
mode times that path, so run 8 went back to an untimed scan_en, which
still gets its buffer tree from the slew and load repair (no net of the
top other than the clocks has more than 60 pins after repair).

Run 8 also dropped the placer's clock-tree estimate from timing-driven
placement, keeping to options that the open flow shares.

==========================  =========  =========
Figure                      Run 7      Run 8
==========================  =========  =========
Worst setup, clk_core (ps)  -18.9      +70.8
Worst setup, clk_cfg (ps)   +127.8     +362.1
Global-route overflow       516        1
Top cells, taps excluded    18,726     17,633
==========================  =========  =========

9. Early sign-off of run 8
==========================

The sign-off command's early run was given the placed DEF of run 8 and
the partition views of ``make ruston_slc-partition-views`` (slow, typical
and fast models written one corner a session, with the abstract):

::

  signoff run signoff/ruston_slc.toml --early build/ruston_slc/layout/6_place.def \
      -D partition_views=build/ruston_slc/partition --out build/ruston_slc/early

  PASS  placement    2 of 2 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=11814 exceptions=12 excepted_endpoints=8 max_delays_ns=3

Its verdict is PARTIAL, which is the best that an early run gives.

10. Open points
===============

* The buses keep to the two band-facing channels, at no more than 31% of
  their M4 and M6 tracks at the middle of a column in run 8. Nothing
  spreads them into the macro-facing channel or the strips, which the
  specification allows while the band-facing channel has room. An attempt
  to push them out by lowering the band-facing channels' capacity in the
  global route overflowed by 7,000 tracks, since the cells in the
  channels need the same layers.
* Two unconstrained endpoints remain in the layout's own timing, the first
  stages of both reset synchronizers, whose inputs have only a maximum
  delay. Sign-off's early run passes them.
* About 600 repair buffers sit in the east end of channel 1 to 2, since
  buffers join no region.
* The partition model has ideal clocks, so the partition's clock latency
  after its tree is not in these slacks. Hold was not checked.
* Timing is on estimated wires, and the clock tree is not built.
