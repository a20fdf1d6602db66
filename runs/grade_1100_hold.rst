.. ===========================================================================
.. grade_1100_hold.rst: hold across the levels and clock balance
.. ===========================================================================

===========================
Ruston-SLC 1.1 GHz hold
===========================

1. Failure
==========

Release 1.3 passed hold at FF in both levels' sign-off runs (+10.7 ps at
the top, +10.9 ps in the partition), while flat timing read +2.8 ps on
eq_data[73] (Ruston-SLC design review, finding L34). The boundary-clock
check then ran at SS only and took each register's worst setup path, so
a pair that lost most of the hold margin passed it (finding L33). Since
commit 92fff71 flat timing holds every path at FF to the 10 ps margin,
and the boundary-clock check runs at SS and FF with a limit of 30 ps on
every launching and capturing pair as well as 10 ps on each class mean.

On the first top built to the 1.1 GHz constraints, before commit
c3036c8, flat timing read hold at FF of +10.9 ps, setup of +7.5 ps and
the ready paths at +39.8 ps at SS. The boundary-clock check failed at
SS on three classes against the 30 ps pair limit. The worst pairs
recorded from that run are given below.

===========  ==========  =============
Class        Worst pair  Against 30 ps
===========  ==========  =============
access in    -48.5 ps    over
access out   +50.9 ps    over
credits      +42.8 ps    over
ingress      -23.5 ps    within
===========  ==========  =============

On that layout the partitions' registers read -15.4 ps from the top's
own, and the register core's access captures -52 ps from the
partitions' access registers. The figures of that run are those written
down from it, since its build is no longer kept.

2. Cause
========

The eco stage of that build balanced the routed clock at SS alone. It
could correct a group of access captures only by delaying it, with
BUFx2 cells in front of its loads while the group lay early, so a group
that came out late stayed late. The tree at 1.1 GHz is deeper than
release 1.3's (87 clk_core buffers against 48, run record Ruston-SLC
1.1 GHz top clock tree), and the access and credit classes came out 43
to 51 ps apart at SS.

A balance struck at SS alone also leaves the levels apart at FF. The
clk_core tree is mostly wire, while the partitions' trees and the
clk_cfg chain are mostly cells, whose delay falls more from SS to FF.
Flat timing at FF counts the top's input budgets from a partition
register, and a balance at SS alone had cost those inputs 8 ps of hold
there. The clk_cfg chain was sized on placement estimates only. On the
routed and extracted clock of the development build of commit efc59f2,
before the eco stage sized it again, the clk_cfg registers stood 27.1 ps
after the top's clk_core registers at SS and 3.3 ps after them at FF.

3. Fix
======

Commit c3036c8 makes the eco stage balance the extracted clock at both
corners.

* The cell in front of every partition pin is chosen among the LVT
  buffers by the larger of its SS and FF errors, so that the partitions'
  registers meet the mean of the top's own clk_core registers.
* The taps of the access captures and the leaf buffers above them take
  the LVT cell that brings the sum of the groups' larger errors down
  most, and a group that is still early gets buffers in front of its
  loads until it lies within 6 ps. No cell is taken that drives its
  loads at over 50 ps.
* Each cell of the clk_cfg chain, from the pin on, takes the LVT buffer
  that brings the larger of the two corners' differences from clk_core
  down most.
* Hold is repaired to 12 ps, 2 ps over the margin, because flat timing
  reads the input ports' hold a few picoseconds under the top's own run.
* The stage stops when the extraction fails. make ruston_slc-eco-case
  runs it with the extraction pointed at missing rules, and in the
  development build of commit efc59f2 it stopped as required without
  writing 9_eco.odb.

The stage's report in the development build of commit efc59f2 gives
the balance on the routed clock and after the eco route, extracted:

.. code-block:: text

   CLKCFG SS mean clk_core 454.4 ps clk_cfg 481.5 ps difference +27.1 ps, routed
   CLKCFG FF mean clk_core 277.7 ps clk_cfg 281.0 ps difference +3.3 ps, routed
   clk_cfg chain       17 cells: 2 BUFx3, 1 BUFx5, 14 BUFx4
   repaired  fast   setup    159.3 ps  hold     12.1 ps
   partition pins      BUFx4_ASAP7_75t_L    partitions' registers from the top's   +1.8 ps SS,   -1.1 ps FF, extracted
   access captures on clknet_tap47886               15 registers, after the partitions' access registers   -3.0 ps SS,   +0.7 ps FF, extracted
   CLKCFG SS mean clk_core 454.4 ps clk_cfg 462.2 ps difference +7.8 ps, extracted
   CLKCFG FF mean clk_core 277.7 ps clk_cfg 269.2 ps difference -8.5 ps, extracted

The four groups of access captures read -3.0 to -1.0 ps at SS and +0.3
to +1.1 ps at FF. The sign-off runs of the same layout read the clk_cfg
registers at 462.2 ps against 454.4 ps for clk_core at SS (+7.8 ps) and
at 269.3 ps against 277.7 ps at FF (-8.4 ps), within 10 ps at both
corners.

4. Before and after
===================

The table gives the figures of release 1.3, of the first top at 1.1 GHz
and of the development build of commit efc59f2. Hold is at FF, and the
boundary figures are the difference between the capturing and the
launching register's clock arrival.

================================  ===========  ============  =============
Figure                            Release 1.3  First top at  efc59f2
                                               1.1 GHz
================================  ===========  ============  =============
Flat hold                         +2.8 ps      +10.9 ps      +12.1 ps
Top hold, sign-off                +10.7 ps     +10.9 ps      +12.1 ps
Partition hold, sign-off          +10.9 ps     ..            +12.8 ps
Boundary, worst pair at SS        -27.5 ps     +50.9 ps      +12.6 ps
Boundary, worst pair at FF        ..           ..            +18.2 ps
Boundary, class means at SS       -9.2 to      ..            -2.9 to
                                  +4.2 ps                    +5.0 ps
Boundary, class means at FF       ..           ..            -5.3 to
                                                             +5.3 ps
clk_cfg against clk_core, SS      +32.0 ps     ..            +7.8 ps
clk_cfg against clk_core, FF      +6.3 ps      ..            -8.4 ps
================================  ===========  ============  =============

Release 1.3's clk_cfg figures are those of its top, which is release
1.2's layout, on sign-off's extraction (416.4 against 384.4 ps at SS,
243.0 against 236.7 ps at FF).

5. Figures at both grades
=========================

Flat timing (own-flat-timing) and the boundary-clock check
(own-boundary-clocks) ran at both grades on the sign-off runs of the
development build of commit efc59f2, and both passed. Hold does not
depend on the period, so both grades give the same hold and boundary
figures. Flat timing at each corner is given below, with the top on the
partition's views and the partition alone beside it.

=======  ======  ==============  ============  ===============
Grade    Corner  Flat            Top on views  Partition alone
=======  ======  ==============  ============  ===============
1.0 GHz  SS      setup +55.8 ps  +54.2 ps      +77.2 ps
1.0 GHz  FF      hold +12.1 ps   +12.1 ps      +12.8 ps
1.1 GHz  SS      setup +14.8 ps  +13.3 ps      +24.5 ps
1.1 GHz  FF      hold +12.1 ps   +12.1 ps      +12.8 ps
=======  ======  ==============  ============  ===============

Flat hold at SS reads +27.8 ps at both grades. The boundary check's
worst pair of each class is given below, in ps, in the functional mode
apart from the scan links, which are timed in shift.

============  =====  ===========  ===========
Class         Way    SS           FF
============  =====  ===========  ===========
access        in     +10.7        -8.2
access        out    -6.8         +4.7
credits       out    -7.5         -9.3
ingress       in     -12.3        +12.7
merges        out    +12.6        -10.4
ready         in     -9.5         -8.2
reset         in     +12.1        +18.2
scan          in     -9.7         +10.2
============  =====  ===========  ===========

The worst pair at FF, +18.2 ps, is u_rst_pipe.line_rst_n[4] to
u_line4/u_seq.rshift[3], within the 30 ps limit. Both checks failed on
their cases in the same runs: flat timing with 23 ps of hold
uncertainty at FF, and the boundary check with u_line3's tree slowed,
at SS and at FF.

6. Not checked
==============

The first top at 1.1 GHz was not kept, and its figures above are those
recorded at the time, without the partition's hold or any FF boundary
figure. The crossing between clk_core and clk_cfg was judged by the
sign-off slack check, which passed, and its worst paths were not read
separately for this record.
