.. ===========================================================================
.. spare_placement.rst: spare clusters in the placed partition
.. ===========================================================================

==================================
Ruston-SLC spare cluster placement
==================================

1. Band density
===============

Release 2.0's partition left its band at 64.88% at placement, 0.12 point
under the 65% region rule of the floorplan check. The spare clusters of
release 2.1 go to the stripes and the update column, never to the band,
but the first placements with spares still put the band over the rule.
The runs are given below. Each is the placement stage of the partition
in the development build, on the netlist and floorplan of release 2.0,
judged by the floorplan check on the placed DEF. They ran on the working
tree ahead of the commit that adds the spares, which holds run p7.

=====  ======================  ============  ===========  ========  ========  =========
Run    Spares inserted         Stripe sites  Spare flops  Band      Column    Setup,
                               (y, um)       kept from                        placed
                                             repair
=====  ======================  ============  ===========  ========  ========  =========
2.0    none                    ..            ..           64.88%    63.09%    +47.8 ps
p1     after global placement  40.6, 38.9    no           65.28%    63.87%    ..
p2     before global           40.6, 38.9    no           65.79%    64.05%    ..
       placement
p3     after, band capped      40.6, 38.9    no           58.7 to   70.0 to   +27.2 to
       at 60 to 80%                                       60.5%     76.9%     +42.4 ps
p4     after global placement  39.2, 37.5    no           64.94%    63.24%    +45.4 ps
p5     after global placement  39.2, 37.5    yes          65.22%    63.96%    +63.6 ps
p6     before global           39.2, 37.5    yes          65.29%    63.51%    +44.2 ps
       placement
p7     after global placement  39.2, 21.0    yes          64.87%    63.65%    +41.9 ps
=====  ======================  ============  ===========  ========  ========  =========

In p1 the clusters filled the stripes' top rows, and the legalizer moved
the logic that stood there into the nearest free rows, which are the
band's. The band gained 12.7 um2 of cells. In p2 the placer saw the
fixed clusters and put that logic in the band at once, which was worse.
A partial placement blockage over the band (p3) acted as a cap far below
its setting at every setting tried, and pushed the logic into the column
instead, which rose to 70 to 77%.

Moving the clusters 1.4 um down (p4) left the stripes' top rows to the
logic and passed by 0.06 point. Once the spare flops were kept from
repair during placement (p5), the placement moved with that small change
and the band read 65.22% again, 10.9 um2 over release 2.0, 7.7 um2 of it
buffers. The stripes then kept one cluster near their north end, which
keeps every band register within the distance bound, and took the
second to their middle (p7). This halves the spare area at the stripes'
north ends and leaves the band at release 2.0's figure.

The margin stays as thin as release 2.0's. Any change to the placement
stage's inputs can move the band by about 0.4 point either way, as p4
and p5 show.

2. Clock tree
=============

The first routed partition with spares failed the eco stage's clock slew
check at the slow corner: 64.9 ps at clkbuf_leaf_0__02728_/A against
60 ps. The gate of the update unit's sixth stage drives registers from
the first stripe to the column. The tree builder had hung four leaves,
up to 75 um away, on one buffer at x = 94.8 um, where release 2.0's tree
had a level between them. The tree stage now limits every tree wire to
50 um (-distance_between_buffers 50). The partition's worst clock pin
then read 48.8 ps at the eco stage.

3. Tie nets and extraction
==========================

The first sign-off extraction of the partition with spares failed its
parasitics check: 34 of 30,049 loaded nets had no or partial
parasitics, every one a spare tie net. The tie nets had the names of
their tie cells (spare_s4a_tiehi for the net and the cell), so the
timer read a node of the net, such as spare_s4a_tiehi:26, as a pin of
the cell and found none. The tie nets are now spare_CLUSTER_low and
spare_CLUSTER_high, and the extraction passes.

4. Sign-off runs side by side
=============================

Four sign-off runs started at once (both levels at both grades) took
44 of the machine's 47 GB, and the partition's routing check lost a
tile's process to the memory limit (exit -9). The partition's run was
repeated alone. make signoff runs the four in sequence.

5. Top corners
==============

The first sign-off run of the top with spares failed its placement check
on two cells, _11917_ (CKINVDCx20) and rebuffer47432 (INVx5), of the
north strip's group. Both stood in the corner where the north strip's
region overlaps the east margin's, so their sites belonged to two
regions. Release 2.0 had placed no cell in either corner. The runs that
followed are given below, each a whole top layout in the development
build with the partition of commit a900662.

======  ==============================================  ============  ============  =============
Run     Corners                                         West margin   East margin   Cells in two
                                                        at the end    at the end    regions
======  ==============================================  ============  ============  =============
t1      overlap, as release 2.0                         62.5%         63.2%         2
t2      north strip cut back to the margins             65.5%         61.9%         0
t3      as t2, margin clusters moved to the channels    65.8%         62.1%         0
t4      overlap kept, its free sites blocked            63.9%         63.0%         0
======  ==============================================  ============  ============  =============

Cutting the strip back changed where the top's repairs put their cells,
and the west margin took 23 um2 more of hold buffers and 31 um2 of
setup rebuffers than in release 2.0. Moving its two clusters out of the
margin (t3) changed nothing of that, so the clusters were not its cause
and went back. Run t4 keeps release 2.0's regions and blocks only the
free sites of both corners, one blockage between each pair of fixed
cells in each row, so the taps and row ends keep their places.

6. Top clock balance
====================

The top with spares (run t4) missed the boundary clock check, which holds
each class of paths between a partition and the top to a mean of 10 ps
between the launch and capture clocks. The tree builder had left the west
margin's registers 22.4 ps early and the east margin's 8.9 ps late at SS
against the partitions' registers. Release 2.0's top, the same tree
settings on release 2.0's sinks, had every class within 5.3 ps. The runs
below are whole top layouts in the development build, each judged by the
boundary clock script on sign-off's extraction. Runs b2 and b3 hold
release 2.1's spares without those in the row channels, and none.

======  ==========================================  ==============================================
Run     Top                                         Class means over 10 ps
======  ==========================================  ==============================================
b1      t4, eco stage as release 2.0                SS ingress +16.9, merges +13.8, ready -15.5;
                                                    FF merges +11.3, ready -11.4
b2      no spares in the row channels               SS merges +9.8 (worst path +36.3), ready -12.2
b3      no spares                                   none (SS ingress +9.4)
b4      eco stage sizes each margin's taps          as b1 but 2 to 6 ps less
b5      b4, and a buffer in front of each tap of    SS credits +12.4, merges +12.3, ready -13.0;
        an early margin (41 BUFx3, west margin)     none at FF
b6      b5, and the leaves above a late margin's    as b5: no leaf cell brought the east margin
        taps sized                                  nearer
b7      eco stage measures each margin on its       SS ingress +11.9 (worst path +27.2)
        interface registers, sizes the buffers
        above its taps
b8      b7, partitions' latencies at the pins'      not checked: eco stage estimates within
        slew                                        8.6 ps at SS (ingress +8.0)
b9      b8, buffers above the reset pipeline        not checked: eco stage estimates ingress
        left alone, early margins sized too         +8.1, credits +8.0 at SS
b10     b9, each margin judged on its worse class,  none: largest +4.1 ps (ingress, SS), worst
        its interface taps sized, clk_cfg chain     path +26.8 ps (reset, SS)
        sized last
======  ==========================================  ==============================================

Without spares the check passes, but its ingress class stands at 9.4 ps,
so the top's tree sets its margins apart by chance as much as by its
sinks. Run b6 was release 2.1's top at commit 1ec0ecd. Its eco stage put
the west margin's registers 2.7 ps after the partitions' registers and
left the east margin's 7.0 ps after them at SS, which the three classes
that end or start in the east margin read as 12.3 to 13.0 ps. The west
margin's buffers also moved clk_core's mean 3 ps later after the clk_cfg
delay chain had been sized, which left clk_cfg 12.4 ps early at FF.

Runs b7 to b10 change only the eco stage and the latency files that the
partition's views write beside the timing models; each starts from run
b6's routed top. They were found by reading the class means of run b6
against the eco stage's own figures, and the clock paths of its east
margin.

- The eco stage compared each margin's registers with the mean of all
  the partitions' registers. The boundary check compares the registers
  at the two ends of each path, and the partitions' interface registers
  (those that capture the ingress, ready and reset inputs and launch the
  credit and merge outputs) stand 5 to 8 ps before the mean of all their
  registers. The views now write the mean latency of each interface
  group, and the eco stage measures each margin on its own interface
  registers against the partitions' of the same interface.
- The east margin's delay lies above its leaves: its clock path passes
  13 buffers before the tap, one of them a BUFx4 that took 44 ps at SS
  for 745 of the margin's 1,635 registers. Every clock buffer whose loads
  are the margin's alone is now sized, from the highest one down, and
  then the taps of the margin's interface registers one by one.
- In run b7 the eco stage's estimates stood 4.4 ps (SS) and 2 ps (FF)
  from the boundary check on every class, the same way. The views'
  latencies had been written with an ideal clock edge at the partition's
  pin, while the top drives it at 15 to 17 ps of slew at SS and 8 to
  9 ps at FF, and a partition register's latency grows by about 0.3 ps
  for each picosecond of pin slew at SS. The views now write the
  latencies at pin slews of 0 to 40 ps, and the eco stage reads them at
  the slew that it drives. From run b8 on, the estimates lie within
  1 ps of the check's class means.
- In run b7 a buffer above two reset-pipeline registers, which stand in
  no region, was counted as the east margin's, and sizing it moved the
  reset class from +5.4 to +8.9 ps at SS. From run b9 on, a buffer counts
  as a margin's only when every register below it is the margin's.
- In run b9 the west margin's error was the mean of its two classes.
  Its credit registers hang on taps of their own, and the balance left
  the ingress and the credits 8 ps off each, in opposite directions,
  with the mean at zero. Run b10 judges a margin on its worse class at
  SS and FF.
- The clk_cfg chain is sized last, after every change to clk_core's
  tree, in two passes, and the cells are released from dont-touch while
  they are sized; in run b6 they were sized before the margins' buffers
  went in. Its corners still differ by 17 to 18 ps, since the chain is
  cells and clk_core's tree is largely wire, so the best chain stands
  about 9 ps from clk_core at each corner.

Run b10 is committed as e8deb53. In the development build its eco stage
estimates every class within 4.1 ps and clk_cfg at +8.5 ps (SS) and
-8.9 ps (FF). The boundary check on sign-off's extraction read, at SS,
ingress +4.1, credits -0.4, merges -0.8, ready +2.4, reset +3.8, access
in -3.2 and out +3.8 ps, and at FF ingress +1.3, credits +2.4, merges
+3.8, ready -2.0, reset +3.2, access in -3.0 and out +2.6 ps, with the
worst single path at +26.8 ps (reset, SS). Both top configurations
reached SIGNOFF PASS in whole sign-off runs of that build, with top
setup at SS +53.8 ps (1.0 GHz) and +12.8 ps (1.1 GHz), 6 ps under run
b6, and top hold at FF +11.0 ps (+10.7 in run b6). Flat timing read
setup +46.3 ps at SS and hold +11.8 ps at FF at 1.0 GHz. Run b6 and run
b10 have the same worst setup path, from the input rpt_ready to the east
margin's u_rpt_merge.rpt_data[49]; its port budget counts from the mean
clk_core arrival, and the east margin's registers now stand about 12 ps
earlier against it.
