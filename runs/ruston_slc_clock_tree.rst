.. ===========================================================================
.. ruston_slc_clock_tree.rst: top-level clock tree, cause and fix
.. ===========================================================================

==================================
Ruston-SLC top-level clock tree
==================================

1. Cause
========

On the release 1.1 outline the sign-off run of the clean build read a
clock skew of 53.1 ps at SS against 37.1 ps in release 1.0, a clock-pin
slew of 51.3 ps at TT at u_dec_merge.hold_word[1][7] against 33.3 ps,
and flat setup of +15.1 ps at SS on rpt_data[43]. The latest registers
are merge registers of the east margin, at 411.0 ps, and the earliest
ingress and reset-pipeline registers at 357.9 ps.

The tree builder legalizes its buffers outside the regions. Beside the
east margin the only free rows are the three row channels and the south
strip, so 150 of the 156 clock cells in the margin stood at those four
heights, 65 um apart, and 6 between them. The paths to
the latest and to an early register of the margin show it (arrivals from
the flow's timer on the sign-off extraction, late, at SS):

.. code-block:: text

   pack_error[0][31]  4_4 (527,125) -> 5_8 (528,66) -> 6_10 (528,124) -> 7_9 (528,67)/26
                      -> leaf_236 (528,123)/5 -> register (531,101)    438.0 ps
   pack_tone[2][47]   4_4 (527,125) -> 5_6 (526,190) -> 6_7 (528,190) -> 7_5 (528,190)/24
                      -> leaf_153 (528,189)/11 -> register (528,177)   383.8 ps

The outline record held that the 7.56 um strip stretches the leaf
clusters. Between these two registers the outputs of the level above the
leaves differ by 44 ps, the leaf stage by 9 ps and the leaf nets by
1 ps, so the spread comes from the zigzag between channel heights above
the leaves, not from the clusters' own span. The slew is of the same
cause: the leaf of u_dec_merge.hold_word[1][7] stood at the channel
height, 48 um from the centre of its eleven registers. The west margin
and the north strip were driven the same way. Setting the regions'
type to suggested while the tree was built changed nothing, since the
builder places its cells by their own clusters.

2. Fix
======

flow/ruston_slc/cts.tcl now does four things around the builder.

* The clk_core registers of the west and east margins and the north
  strip are hung, in order along their region, in runs of 24 on a tap
  placed at the run's centre (114 taps), and the builder drives the taps.
* Every clock buffer whose loads all lie in one region joins it and is
  moved to the centre of its loads, in passes from the leaves up.
* The builder sizes the taps with SLVT cells (tree runs 1 and 2), which the
  tree does not use, so they go back to the LVT cell of their size and
  are kept from repair.
* The builder balances a partition pin against its view's latest
  register (187 ps at SS), while the view's registers average about
  171 ps. In run 4 the top's registers therefore came out about 20 ps
  after the partitions' (boundary means of -25 to +24 ps), and flat
  timing lost 55.5 ps on rpt_data[43]. A BUFx4 in front of each
  partition pin makes up the difference. Since run 10 (section 5) the
  eco stage chooses that cell on the routed clock, BUFx6f in the
  integrated design.

The clk_cfg delay cells now join the north strip and are legalized one at
a time beside the pin. In release 1.1 the 13 cells stood in the row
channel 67 um below it, and clk_cfg came out 67 ps after clk_core at SS.

3. Runs
=======

The trials on release 1.1's placement were judged at the global route,
on the flow's estimate at SS, which reads release 1.1's tree at 75.0 ps
of spread against the 53.1 ps of sign-off. The table gives the spread of
the top's register arrivals, the worst slew at a register and the mean
arrival.

====================================  ========  ========  ========
Trial at global route                 Spread    Slew      Mean
====================================  ========  ========  ========
Release 1.1 (top_route_14)            75.0 ps   79.8 ps   405 ps
Buffers moved to their loads,         64.9 ps   53.5 ps   412 ps
evened by the builder's repair
Margin taps of 12 (BUFx4)             65.3 ps   33.2 ps   444 ps
Margin and strip taps of 12           55.1 ps   34.2 ps   549 ps
Margin taps of 24 (BUFx6f)            37.1 ps   35.1 ps   440 ps
Margin taps of 32 (BUFx8)             79.2 ps   36.9 ps   437 ps
Taps of 24, buffers not moved         55.6 ps   34.6 ps   425 ps
====================================  ========  ========  ========

Each routed run below ran the top from the tree to the merged GDS and
the sign-off command's timing group, whose runs stand in
build/signoff/top_route_NN, then flat timing and the boundary script.
Skew and port skew are at SS and slew at TT. Flat setup is at SS and
flat hold at FF. The boundary column gives the worst class mean.

=============  ======  ======  ======  =======  ======  =======  ======  =========
Run            Skew    Slew    Port    Setup    Hold    Flat     Flat    Boundary
                               skew    SS       FF      setup    hold    mean
=============  ======  ======  ======  =======  ======  =======  ======  =========
top_route_14   53.1    51.3    33.4    +64.3    +12.7   +15.1    +10.9   +17.3
top_tree_1     26.6    39.9    10.6    +49.5    +12.3   +41.1    ..      +20.5
top_tree_2     32.9    20.4    10.9    +61.9    +12.6   +48.9    +0.6    -18.2
top_tree_4     36.6    21.2    14.6    +63.8    +12.3   +14.6    +1.7    -24.8
top_tree_5     36.1    20.6    16.1    +62.5    +11.9   +48.9    +9.4    -18.4
top_tree_6     37.5    20.0    20.0    +21.9    +13.4   +17.8    +10.9   +10.9
top_tree_7     49.5    28.3    26.6    +70.9    +11.4   +48.9    +10.9   +11.8
=============  ======  ======  ======  =======  ======  =======  ======  =========

Run 1 tapped the margins alone, and the north strip's builder leaves,
which mix its registers with reset registers in the channel below,
set the slew at u_reg_core.acc_index[5]. Run 2 tapped the strip too.
Run 3 kept the taps from the builder's sizing and came out at 58.0 ps
of spread on the flow's extraction, so it was not signed off. Run 4 is
run 2 with LVT taps. Run 5 adds the buffers at the partition pins and
is the tree of this change. Runs 6 and 7 split the north strip's
runs at 25 um, or left the wider runs to the builder, and lost setup or
skew, because the builder's whole tree moved with them.

In run 4 the limiting flat path was rpt_data[43] at +14.6 ps, against
+70.1 ps in the top's own run. Of the 55.5 ps, 27.2 ps is the port
budget's reference, which flat timing takes from u_line6's registers at
1,335.9 ps where the top's run takes u_rpt_merge.pack_tone[5][42] at
1,363.0 ps, and 28.4 ps is the reconvergence credit, 18.9 against
47.3 ps, since a partition register shares only the root of the tree
with the launching merge register.

4. Result
=========

Run 5 meets the three aims: skew 36.1 ps against 37.1 ps, slew
20.6 ps against 33.3 ps, and flat setup +48.9 ps at SS, which is the
partition's own path (u_lineN/u_update.ep_qi[0] to gain_new_q[11]), 0.3 ps
under the partition's +49.2 ps. The top's own worst is +59.2 ps flat and
+62.5 ps on the views. The top has 200 clock cells (334 before) of
45.0 um2 (41.5 um2), 14,443 placed cells (14,616) and 787 hold buffers
(807).

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 172 s
   slew/func/TT 20.604 ps (at most 60), u_rst_pipe.line_rst_n[2]$_SDFF_PP1_/CLK; 0 of 2852 pins over
   port_skew/func/SS/clk_core 0.016139 ns (at most 0.05), u_rpt_merge.rpt_tone[33]$_DFFE_PP_/CLK at 0.3761, mean 0.3922
   FLAT PASS SS setup flat +0.0489 ns, top on views +0.0625 ns, partition alone +0.0492 ns, 8 copies
   FLAT PASS FF hold  flat +0.0094 ns, top on views +0.0119 ns, partition alone +0.0109 ns, 8 copies

The boundary script passes every class but the access bus out of the
partitions (mean -18.4 ps, worst -38.2 ps, against 10 and 30 ps). The
north strip's last run of 20 registers spans 137 um (x = 277 to 414 um),
the builder hangs a tree of its own under its tap, and those registers
are clocked about 22 ps before the strip's others. Nineteen of the
class's 51 capturing registers are among them. The other 32 paths differ
by -9.6 to -14.3 ps, since the partitions' access registers are clocked
about 8 ps after the partitions' average, so splitting that run alone
would leave the class mean near -13 ps. The same paths put the partition port group acc
output at 2.04 ps between flat timing and the views, 0.04 ps over the
2 ps of that check. Flat hold at FF fell from +10.9 to +9.4 ps, on
eq_data[62], whose port budget flat timing counts from a partition
register. The clk_cfg chain of 14 cells lies 24 ps after clk_core at
SS and within 1 ps at FF (specification, section 7.3).

Run 5 was then judged by a whole sign-off run of the top
(its whole sign-off run in the build of tree run 5), with the partition's run of the clean
build beside it. Every check passed but two that the way it was run
decides: levels, because the partition's GDS had been streamed again in
this build folder after the partition's own run, and record, because
without a current partition run the top's power counts only its own
cells. DRC, LVS, routing, IR drop, power and the bench all passed.

.. code-block:: text

   SIGNOFF FAIL ruston_slc (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail power_mw: 6.8826, recorded as 92.246 (within 1.84)

The top's own power at TT is 6.88 mW, 2.24 mW of it in the clock, against
7.00 mW in release 1.1, and its cell area 2,362 um2 against 2,342 um2.
The IR figure of that run (0.48%) leaves the partitions' current out and
is not comparable. The other runs had the timing group alone.

5. Integration and the routed balance
=====================================

Run 5 was made on release 1.1's layout. In the integrated flow its tree
meets the changes made beside it: the M9 straps at the 10 um pitch, the
decap cells of both levels, and the routed stages' extraction as
sign-off runs it, with hold repaired to 10 ps (run records Ruston-SLC
flow and sign-off extraction, Ruston-SLC decoupling cells). Three runs of
the top's whole flow followed, on the partition with its decap cells,
each judged by the boundary script and flat timing on the extraction of
its sign-off run.

Run 8 also took on the access bus out of the partitions, which run 5 had
left at a mean of -18.4 ps. The register core's captures of that bus
were hung on taps of their own, at most 12 registers within 40 um, and
BUFx2 cells went in front of those taps until their mean arrival at SS
on placement estimates stood 8 ps after the top's other registers, where
the partitions' access registers stand. The builder then made a
different tree. At sign-off the clock skew read 96.4 ps, the access
captures spread from 362.7 to 459.0 ps, and the boundary script failed
six of its eight classes, the merges and the ingress among them (table
below). The whole sign-off run passed every check but record, which
compares with the figures recorded for release 1.1 and found the top's
cell area 2,283.6 um2 against 2,341.8 um2. Run 8 was not kept.

Run 9 put run 5's script back unchanged and was judged on the flow's
figures alone. Run 10 keeps its tree and its routes and changes only the
eco stage, so the first lines of run 10's eco report give run 9's routed
clock on the extraction that sign-off also runs. With a BUFx4 in front
of every partition pin, the partitions' registers stood 8.5 ps after the
top's own at SS, since the tree had balanced them on placement
estimates. Under the north strip's far access tap, whose registers the
builder had hung on five leaves of their own, the access captures stood
14 to 19 ps before the partitions' access registers, and those of the
other three access taps 8 to 10 ps after them.

Run 10 (commit d0899b8) balances the routed clock in the eco stage
(specification, section 7.2). The stage reads the partitions' mean
register latencies, which the views now write beside each timing model,
times the extracted clock at SS, and chooses the cell in front of the
partition pins among the LVT buffers. BUFx6f brings the partitions'
registers level with the top's own. Each of the five early leaves then
takes one BUFx2 in front of its loads, and the three late taps are left
as they are. The eco stage's report gives both steps, and the last line
is read after hold repair:

.. code-block:: text

   routed    slow   setup     55.3 ps  hold     13.6 ps
   routed    fast   setup    194.3 ps  hold      7.1 ps
   partition pins      BUFx4_ASAP7_75t_L    partitions' registers   +8.5 ps from the top's
   access captures on clknet_leaf_0_clknet_tap30022   5 registers,  +17.0 ps to the partitions' access registers
   access captures on clknet_tap30019               11 registers,  -10.4 ps to the partitions' access registers
   partition pins      BUFx6f_ASAP7_75t_L   partitions' registers   +0.0 ps from the top's
   access captures on clknet_leaf_0_clknet_tap30022 1 cells
   repaired  slow   setup     55.3 ps  hold     30.4 ps
   repaired  fast   setup    194.3 ps  hold     10.0 ps
   partition pins      BUFx6f_ASAP7_75t_L   partitions' registers   -0.1 ps from the top's, extracted

The figures of the runs are given below in the units and corners of
section 3. Runs 8 and 10 are from their whole sign-off runs, and run 8's
slew, port skew and flat timing were not kept.

=============  ======  ======  ======  =======  ======  =======  ======  =========
Run            Skew    Slew    Port    Setup    Hold    Flat     Flat    Boundary
                               skew    SS       FF      setup    hold    mean
=============  ======  ======  ======  =======  ======  =======  ======  =========
top_tree_5     36.1    20.6    16.1    +62.5    +11.9   +48.9    +9.4    -18.4
top_tree_8     96.4    ..      ..      +61.5    +11.1   ..       ..      -26.5
top_tree_10    31.1    20.8    13.5    +54.8    +10.7   +48.9    +2.8    -9.2
=============  ======  ======  ======  =======  ======  =======  ======  =========

The boundary script's figures by class are given below, mean and worst
difference in ps, against the limits of 10 and 30 ps. The path counts are
those of run 10.

===============  =====  =============  =============  =============
Class            Paths  top_tree_5     top_tree_8     top_tree_10
===============  =====  =============  =============  =============
Ingress in       1,457  +1.7 / -21.6   +7.4 / +33.7   -3.9 / -26.4
Credits out      8      -2.5 / +11.4   -9.2 / -23.4   +4.2 / +17.7
Merges out       1,168  -4.4 / -24.1   -11.0 / -36.8  +3.2 / +26.4
Ready in         509    +3.4 / +23.7   +11.8 / +22.3  -4.5 / -27.5
Access in        432    +1.6 / +15.1   +15.7 / +31.2  -9.2 / -24.5
Access out       51     -18.4 / -38.2  -26.5 / -53.8  +3.0 / +23.8
Reset in         1,570  +7.9 / +22.8   +5.1 / +22.1   +0.0 / -20.2
Scan in (shift)  8      +9.3 / +14.9   +17.3 / +34.9  +1.2 / -8.8
===============  =====  =============  =============  =============

Every class of run 10 passes. The lines of the classes nearest their
limits, from build/own/boundary/func.log and shift.log of that build, are
given below.

.. code-block:: text

   BOUNDARY PASS SS func access   in    432 paths, launch  391.9 ps, capture  382.7 ps, mean   -9.2 ps (limit 10), worst  -24.5 ps (limit 30) u_reg_core.acc_wdata[26]$_DFFE_PP_/CLK -> u_line4/u_seq.access_wdata[26]$_DFF_P_/CLK
   BOUNDARY PASS SS func access   out    51 paths, launch  386.5 ps, capture  389.5 ps, mean   +3.0 ps (limit 10), worst  +23.8 ps (limit 30) u_line4/u_seq.acc_rdata[5]$_DFFE_PP_/CLK -> u_reg_core.ack_rdata[5]$_DFFE_PP_/CLK
   BOUNDARY PASS SS func ready    in    509 paths, launch  384.4 ps, capture  380.0 ps, mean   -4.5 ps (limit 10), worst  -27.5 ps (limit 30) u_rpt_merge.line_ready[4]$_DFF_P_/CLK -> u_line4/u_out.report_head[26]$_DFFE_PP_/CLK
   BOUNDARY PASS SS shift scan     in      8 paths, launch  382.3 ps, capture  383.5 ps, mean   +1.2 ps (limit 10), worst   -8.8 ps (limit 30) u_reg_core.line[1]$_DFFE_PP_/CLK -> u_line7/u_in.entry_data[2][24]$_DFFE_PP_/CLK

The access bus into the partitions is now the class nearest its limit,
at -9.2 ps against 10 ps. Its launching registers in the register core
stand at 389 to 394 ps on average (acc_wdata and acc_wstrb the latest),
and the partitions' access registers at 382.7 ps. The eco stage
balances only the captures of the bus out of the partitions.

Flat setup at SS is again the partition's own path at +48.9 ps. Flat
hold at FF fell to +2.8 ps, on eq_data[73] to
u_ingress.entry_data[1][73]. Flat timing counts that port's budget from
the partition register nearest the mean, u_line4/u_seq.access_index[11],
whose early clock arrives at 206.3 ps, and the capturing register is
clocked at 251.6 ps, so with the derates the reference stands about 45 ps
before the top's registers at FF. The top's own run counts the same
budget from one of its own registers, and its worst hold at FF is
+10.7 ps. The flat figure passes flat timing's limit of 0 ps, but it lies
under the 10 ps margin that section 7.4 of the specification keeps at
each level, and the README lists it as a weak point. The partition port
groups agree within 2.0 ps or 1% flat and on the views, with scan_out
explained as before.

Run 10's tree still comes from the builder on placement estimates, and
runs 5 and 8 show that it moves by tens of picoseconds with small
changes to its sinks. The eco stage's balance corrects the partition
pins and the access captures on the routed clock at SS only. A balance
at TT or FF was not tried.
