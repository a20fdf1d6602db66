.. ===========================================================================
.. ruston_slc_route.rst: top clock trees, routing and sign-off runs
.. ===========================================================================

=====================================
Top-level clock trees and routing
=====================================

1. Flow
=======

Every run starts from the top's placement and goes through the stages cts,
route, eco and finish, followed by the GDS merge. The partition is read
through the abstract and the slow, typical and fast models that the routed
partition writes, one corner to a session. Repair sees the slow and fast
corners at once, with a hold margin of 10 ps. Signals are routed on M2 to
M7, and M8 and M9 carry the supply mesh alone. The eco stage times the
extracted routes through a SPEF read for each corner and repairs only when
setup is below 0 or hold below 10 ps. The GDS holds the top's cells, the
partition's own GDS and the kit's cells, all as instances.

2. Clock trees
==============

The clk_core tree takes each partition's clk_core pin as a sink with the
insertion delay of its timing model (about 193 ps at SS), so the top's
registers are balanced to the partitions' own registers. The partitions'
pins are reached at about 228 ps and the top's registers at 400 to 480 ps.
The clk_cfg tree alone ended at 70 ps, and the register crossing then
missed hold by 304 ps, which took 1,181 hold buffers. A chain of LVT
buffers between the clk_cfg pin and its tree now brings the two mean
arrivals at SS within half a buffer's delay (12 to 16 buffers, 407.1
against 397.2 ps in run 3), and the tree stage inserts 377 to 630 hold
buffers, mostly on the scan inputs and on port inputs with no minimum
delay.

3. Run 1: overlapping V7 cuts
=============================

The router left 3,317 violations, 2,415 of them cut spacing and cut shorts
on V7 between supply vias. The top's M5 to M8 stacks landed on the
partitions' M7 straps where these overhang into a channel, and both grids
dropped V7 arrays there::

    violation type: Cut Short
            srcs: net:VDD
            bbox = (22.6280, 57.9120) - (22.6480, 57.9280) on Layer V7

The top's M5 pairs now sit 3.2 um into their 10.8 um pitch, clear of the
M7 straps of both partition columns.

4. Run 2: the column channel mouth
==================================

With the supply vias clear, 1,071 violations remained, 620 of them within
10 um of the point where the column channel meets the north strip::

    72 at ( 267.84 253.56 ) - ( 269.28 254.96 ): more nets than tracks
    72 at ( 273.64 253.43 ) - ( 275.02 255.02 ): more nets than tracks
    Cells under those on the low layers: 19 AO332x1_ASAP7_75t_R, 5 AO32x1_ASAP7_75t_R, ...

The column channel held up to 98% cell density at its north end, mostly
repair buffers and the read multiplexer of the table access path. The
global route there also detoured clock nets, so that setup after repair on
the global route fell to -294.1 ps at SS and hold to -208.5 ps at FF.
Lowering the global router's capacity at the mouth, padding the cells and
a partial placement blockage each left the tightest gcell at 135 to 142%.

The column channel now has no rows, so that it holds wires alone. A trial
with that change alone left 887 violations, all at the east ends of the
row channels, where 1,200 repair buffers, 181 output port buffers and the
east margin's clock buffers stood. The regions are fences for cells
outside their groups, and repair and clock buffers join no group. A free
cell within 25 um of a region now joins it when every grouped cell that it
connects to lies in that region. The trial then left 26 violations, at two
partition pins on M5 beside the end of a top M5 strap. The top's straps
now stop 0.54 um short of each partition, as its rows do.

5. Run 3: clean route
=====================

Run 3 has all three changes. The global route had no overflow before or
after repair, and detailed routing ended with no violation. The eco stage
first ran on unannotated wires, because extract_parasitics alone leaves the
timer on its estimates, and resized 12,230 cells. Extraction now reaches the
timer through a SPEF, and the eco stage resized 13 cells and added 7 hold
buffers, after which the router again left no violation.

6. Run 4: clock clusters and supply stacks
==========================================

The whole sign-off run on run 3 passed every layout, timing and LVS item
but two, both in the top's own construction::

    OPEN  clocks       14 of 16 items passed, 362 s
            fail slew/func/TT: 68.577 ps (at most 60), u_axi_slave.addr[3]$_DFFE_PP_/CLK; 56 of 2852 pins over
    OPEN  drc          3 of 5 items passed, 1457 s
            fail rule/M6.W.2: 450 of 'Max. vertical width of M6 : 640nm' at (543.93, 128.44) in ruston_slc, ...
            fail rule/V7.M7.EN.1: 52 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at ...

Every slow clock pin was a clk_cfg register, because the tree builder had
hung the 123 clk_cfg registers on six buffers (121.7 ps at SS by its own
estimate). Clusters are now capped at 12 sinks within 25 um, which gives
the clk_cfg tree 12 buffers and 76.9 ps at SS by the same estimate, and
the clk_core tree 291 buffers instead of 192.

The M6 markers lay at every M5 to M8 stack of the top's grid, where the
20 rows of cuts across the 1.6 um M8 strap gave a landing on M6, a
horizontal layer, 1.536 um tall. The stacks now keep to 7 rows of cuts. A
reading of the new GDS finds no M6 shape of the top's own taller than
640 nm. Power and IR had stopped on the top's fakeram power key, since the
memories are no macros of the top's layout. The key was taken out, so each
partition copy counts its own run's power, memories included.

Run 4 also takes a new synthesis of the top (10,505 cells against 9,959),
after a change to the decision merge.

7. Run 5: clock buffers in the north strip
==========================================

The whole sign-off run on run 4 passed DRC on its 308 sampled windows, and
the clock slew fell to 62.1 ps at TT on 17 pins, all of them u_reg_core
registers in the north strip::

    OPEN  clocks       14 of 16 items passed, 394 s
            fail slew/func/TT: 62.074 ps (at most 60), u_reg_core.acc_valid[5]$_DFF_P_/CLK; 17 of 2852 pins over

Their leaf buffers stood at y = 198.0 um, in the row channel below the top
partition row, 60 um from their registers, because the tree builder
legalizes its buffers outside the regions and the column channel no longer
has rows. Each clock buffer whose registers lie in one region now joins
it, however far, right after the tree is built, and the same leaf buffers
stand at y = 255.3 um. The same run read 1.58% of drop on VDD at a leaf
buffer of the east margin, so the bump rows were moved from 34.1 to 27.3 um
apart.

The figures of the five runs are given below. Timing is the flow's, at SS
for setup and FF for hold.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 Run 1       Run 2       Run 3       Run 4       Run 5
=====================================  ==========  ==========  ==========  ==========  ==========
Setup after global-route repair (ps)   +37.3       -294.1      +59.0       +33.8       +33.1
Hold after global-route repair (ps)    +10.0       -208.5      +10.5       +8.7        +10.3
Overflow after repair (tracks)         2           ..          0           0           0
Router violations                      3,317       1,071       0           0           0
Setup, extracted, before eco (ps)      ..          ..          +89.0       +39.3       +34.8
Hold, extracted, before eco (ps)       ..          ..          +9.7        +5.2        +5.9
Hold, extracted, after eco (ps)        ..          ..          +10.5       +10.9       +10.2
Clock buffers, clk_core and clk_cfg    ..          ..          192 + 6     291 + 12    288 + 12
clk_cfg delay buffers                  ..          ..          12          13          13
Cells, taps and fill excluded          ..          ..          20,752      21,022      21,205
Cell area, taps excluded (um2)         ..          ..          3,001.6     3,023.4     3,071.9
SLVT share of cells                    ..          ..          6.6%        4.1%        3.6%
=====================================  ==========  ==========  ==========  ==========  ==========

Extraction refused the layouts of runs 1 and 2 because of their shorts, so
they have no extracted figures.

8. Sign-off
===========

The whole sign-off run on run 4 passed every layout, timing, LVS and DRC
item but the clock slew and the drop on VDD, both treated in run 5. Its
closing line was::

    SIGNOFF FAIL ruston_slc (not signed off): 9 passed; failed: size, structure, crossings,
      placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack,
      electrical; open: gatesim, equiv, rtl, ir, clocks, levels, record

Every failed check failed only on its own pending row, which had been
written before the top had a layout. The rows were then removed. The items
that stay open are listed below with their cause.

==========  ==================================================================
Check       Cause
==========  ==================================================================
equiv, rtl  the 8 partition inputs scan_in[0] are fed by the top's chains in
            the layout and by the scan_in ports in the RTL
gatesim     the partition's one_macro assertion fails at time 0 from the
            random start state, on the synthesized netlist as well
ir          VDD dropped 1.58% (11.1 mV) against 1.5%, before the bump rows
            were brought closer
levels      the partition's own whole run says OPEN, and its RTL has changed
            since
record      the top has no row in the recorded sign-off figures
==========  ==================================================================

The timing of run 4 is given below for each mode and corner. No endpoint
fails, so every TNS is 0.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +42.9       +29.5
func    TT      +154.5      +17.2
func    FF      +211.6      +10.6
shift   SS      +749.2      +29.5
shift   TT      +832.1      +17.2
shift   FF      +876.3      +10.6
======  ======  ==========  ==========

The other figures of run 4 are given below.

=================================  ==========
Figure                             Run 4
=================================  ==========
Clock latency, mean (ps)           431.5
Clock skew (ps)                    44.4
Port skew, worst (ps)              18.7
Clock slew at TT, worst (ps)       62.1
Power, partitions included (mW)    92.1
Static drop on VDD                 1.58%
DRC markers, judged rules          0
Router markers                     0
Wire length (um)                   389,694
Sign-off utilisation_pct           79.1%
=================================  ==========

The DRC deck ran on 308 of the die's 1,540 windows, which sign-off draws,
and no other draw was run. The power counts each partition copy with the
10.65 mW of its own run.

The quick run on run 5 (slack, electrical, clocks, power, IR and routing)
passed the clock slew, at 57.5 ps at TT, and every timing and routing item,
with setup at +31.7 ps at SS and hold at +10.9 ps at FF. The drop grew
instead of falling::

    OPEN  ir           0 of 2 items passed, 571 s
            fail drop/VDD: 1.7213 % (at most 1.5), 12 mV at clkbuf_leaf_181_clk_core (534.303, 198.45)
            fail drop/VSS: 1.6947 % (at most 1.5), 11.9 mV at clkbuf_leaf_59_clk_core (11.151, 132.84)

Both worst points lie at clock leaf buffers in the margins, which run 5
moved next to their registers, and closer bump rows did not lower them. The
drop therefore lies in the margins' part of the grid, with one M5 pair in a
12 um margin and stacks of 7 rows of cuts to M8, and neither was changed.
DRC, LVS and the rest of the whole run were not repeated on run 5.

