.. ===========================================================================
.. grade_1100_clock_tree.rst: top clock tree and slew at SS, 1.1 GHz
.. ===========================================================================

=====================================
Ruston-SLC 1.1 GHz top clock tree
=====================================

1. Failure
==========

The first top built to the 1.1 GHz constraints, before commit c3036c8,
failed the electrical check of its sign-off run at SS, on a data pin and
on a pin of the clock tree, against the 150 ps limit that the func and
shift constraints set on every pin:

==============================  ========  ====================================
Pin                             Slew, SS  Net
==============================  ========  ====================================
load_slew38414/A                182.7 ps  data net routed 60 to 95 um
clkbuf_7_2_0_clk_core/A         165.9 ps  trunk driven by a BUFx4 over about
                                          200 um
==============================  ========  ====================================

The clock-path limit is 60 ps at every pin of the tree, so the trunk was
nearly three times over it. The tree held 87 clk_core buffers, with
insertion delays from 302 to 517 ps on placement estimates, against
release 1.3's 48 buffers and 206 to 445 ps. The figures of that run are
those written down from it, since its build is no longer kept.

Release 1.3's routed top was not within the clock-path limit at SS
either. It read 86 ps at clkbuf_2_0__f_clk_core at SS and 77.5 ps at
TT, although sign-off's clocks check, which reads only the registers'
clock pins at TT, gave it 20.8 ps.

2. Cause
========

Three things left long wires behind small drivers.

* The builder placed the root buffer at the middle of its first
  branches, 67 um south of the clk_core pin, so the port's driver
  reached it at 64 ps once routed.
* A buffer whose loads all lay in one placement region joined it and was
  moved to the centre of its loads, however far. Buffers that drive a
  chain towards a margin were pulled one after the other to their loads,
  which left the chain's driver, still sized for a few microns, with 150
  to 330 um of wire.
* The repair of slew and load ran on placement estimates only. Nets of
  60 to 95 um on M3 in a margin, or on M7 over a partition, passed there
  and reached 150 to 183 ps once routed.

3. Fix
======

Commit c3036c8 changes the top's clock tree stage and its eco stage.

* The root buffer is moved into the north strip under the clk_core pin.
* A clock buffer joins a region by its loads alone, when they are all
  registers and taps of that region. A buffer that drives other tree
  buffers joins only where the move adds at most 10 um to the wire from
  its driver.
* The driver of every moved buffer takes the smallest tree cell that
  holds its loads' slew within 50 ps on placement estimates.
* The eco stage repairs slew and load on the extracted routes, with a
  margin of 10% for the wires that its own route changes.

In the development build of commit efc59f2, whose top is that of commit
c3036c8, the tree stage sized eight drivers and the eco stage repaired
22 pins on the extracted routes:

.. code-block:: text

   [INFO CTS-0018]     Created 87 clock buffers.
   Clock buffer clkbuf_9_5_0_clk_core sized to BUFx12f_ASAP7_75t_L
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0039] Resized 13 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.

The tree keeps its 87 buffers and its insertion delays of 302 to 517 ps
on placement estimates. The fix shortens the wires that its buffers
drive.

4. Before and after
===================

The table gives the top's figures before the fix, in release 1.3, and
in the development build of commit efc59f2. Clock slew is the worst of
every pin of the clock network (tree cells, gates, and register, macro
and partition clock pins). The figures after the fix are from the own
clock slew check (own-clock-slew) and the whole sign-off runs.

==============================  ============  ============  ============
Figure                          Release 1.3   First top at  efc59f2
                                              1.1 GHz
==============================  ============  ============  ============
clk_core buffers                48            87            87
Insertion delay, placement      206-445 ps    302-517 ps    302-517 ps
Clock slew at SS, worst pin     86 ps         165.9 ps      51.9 ps
Clock slew at TT, worst pin     77.5 ps       ..            43.1 ps
Slew at SS, clkbuf_7_2_0/A      ..            165.9 ps      17.0 ps
Data slew at SS, worst pin      ..            182.7 ps      137.3 ps
Electrical check                pass          fail          pass
Clocks check, registers at TT   20.8 ps       ..            18.0 ps
Top setup at SS, 0.909 ns       ..            +20.2 ps      +13.3 ps
Top hold at FF                  +10.7 ps      +10.9 ps      +12.1 ps
==============================  ============  ============  ============

After the fix the worst pin at SS is the input of the tap
clkbuf_tap48113, and the root clkbuf_0_clk_core reads 19.5 ps at its
input. The buffer named clkbuf_7_2_0_clk_core, whose input failed
before, reads 17.0 ps there. The worst data pin is _14030_/B2 at
137.3 ps.

5. Clock slew by level and corner
=================================

The own clock slew check ran at both grades on the routed layouts and
on the sign-off extraction of the development build of commit efc59f2.
It reads every pin of the clock network of each level alone and of the
flat top, against 60 ps. The figures are given below in ps. They are
the same in func and shift, and the same at both grades, since the
clock's slew does not depend on its period.

==========  ======  ======  ======  ====================================
Level       SS      TT      FF      Pins, worst pin at SS
==========  ======  ======  ======  ====================================
slc_line    45.56   38.18   36.06   2,340, clkbuf_0__02724_/A
ruston_slc  51.94   43.14   41.19   3,336, clkbuf_tap48113/A
flat        51.94   43.14   41.19   22,048, clkbuf_tap48113/A
==========  ======  ======  ======  ====================================

Every run passed, with 8.1 ps in hand at SS at the top and 14.4 ps in
the partition. The worst register clock pin at SS reads 23.8 ps at the
top (u_rpt_merge.pack_tone[3][27]) and 45.1 ps in the partition. The
check's case, the partition with every leaf buffer swapped for
HB1xp67, failed at 480.13 ps with 705 of 2,340 pins over.

6. Not checked
==============

The first top at 1.1 GHz had only part of its sign-off run, and its
clock slew was not read at TT or FF. Its figures, like release 1.3's
86 and 77.5 ps, come from runs whose reports are not kept. The sign-off
runs of the development build failed only their record check, and at
the top the levels check, which reads the partition's verdict. The
tree was not rebuilt to reduce its 87 buffers or its insertion delay,
which stay larger than release 1.3's.
