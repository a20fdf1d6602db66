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

=====  ======================  ============  ===========  ======  ======  =========
Run    Spares inserted         Stripe sites  Spare flops  Band    Column  Setup,
                               (y, um)       kept from                    placed
                                             repair
=====  ======================  ============  ===========  ======  ======  =========
2.0    none                    ..            ..           64.88%  63.09%  +47.8 ps
p1     after global placement  40.6, 38.9    no           65.28%  63.87%  ..
p2     before global           40.6, 38.9    no           65.79%  64.05%  ..
       placement
p3     after, band capped      40.6, 38.9    no           58.7 to 70.0 to  +27.2 to
       at 60 to 80%                                       60.5%   76.9%   +42.4 ps
p4     after global placement  39.2, 37.5    no           64.94%  63.24%  +45.4 ps
p5     after global placement  39.2, 37.5    yes          65.22%  63.96%  +63.6 ps
p6     before global           39.2, 37.5    yes          65.29%  63.51%  +44.2 ps
       placement
p7     after global placement  39.2, 21.0    yes          64.87%  63.65%  +41.9 ps
=====  ======================  ============  ===========  ======  ======  =========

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
======  ==========================================  ==============================================

Without spares the check passes, but its ingress class stands at 9.4 ps,
so the top's tree sets its margins apart by chance as much as by its
sinks. Run b6 is the release's top. Its eco stage puts the west margin's
registers 2.7 ps after the partitions' registers and leaves the east
margin's 7.0 ps after them at SS, which the three classes that end or
start in the east margin read as 12.3 to 13.0 ps, since they run from
or to the partitions' output registers, which stand a few ps before the
partitions' mean. The west margin's buffers also moved clk_core's mean 3
ps later after the clk_cfg delay chain had been sized, which left clk_cfg
12.4 ps early at FF. Both items stand in signoff/pending.
