.. ===========================================================================
.. ir_enabled_pair.rst: static IR with an enabled macro pair
.. ===========================================================================

==============================================
Ruston-SLC IR with an enabled macro pair
==============================================

1. Question
===========

The sign-off's ir check gives every fakeram instance 0.5 mW, a
partition's 6 mW for two enabled macros spread over twelve, because it
takes one figure per macro cell. No run had put 3 mW on two macros side by
side (design review, finding L18). The specification's section 8.3 now
shows that any gain macro can meet any history macro on one edge, and that
an order repeating t[2:0] holds gain macro g and history macro g[1:0] on
half of all cycles for as long as it lasts, 2.05 us over the 512 tones of
one bank in a sync symbol. The pair's power is therefore static for the
grid.

2. Method
=========

``make own-ir-pair`` runs scripts/own/ir_pair.tcl on the routed DEFs of
the clean build of release 1.1 (commit 1e77c2c), with the router's
power-grid solver. Cell powers come from the power table of each level's
last whole sign-off run, at the workload's activity. The pair takes 3 mW
each, and the ten idle macros the fakeram model's leakage of 128.9 uW. The
layer and cut resistances are the kit's, and M8 and M9 take M7's 0.401
ohm a square, as in the sign-off's ir check.

The partition is fed along its M6 supply pins and run once for each of
the 32 pairs. The pair that drops most at its own pins is carried to the
top. The top is fed from the 225 VDD and 252 VSS feed points of the
sign-off configuration, 1.6 um squares on the M9 straps under the bumps.
It is run twice: with each partition drawing its 9.88 mW as a block, and
flat, with every partition's grid (M1 to M6 and their vias, mirrored for
the MX rows) and its 24,661 powered cells copied into the top in place of
the partition, 197,288 cells in all. The whole target takes 47 s at 4
threads.

3. Results
==========

The worst pair is gain macro 0 with history macro 2 (specification 8.3
gives the strap positions behind it). The run's report lines are given
below.

::

    PAIR       gain 0 history 2     VDD 0.2717 % VSS 0.2537 %, at the pair VDD 0.1853 % VSS 0.1873 %
    WORST      gain 5 history 0, VDD 0.2719 % at (113.1840, 52.1100) clkbuf_0_clk_core
    IRPAIR PASS slc_line: 0.272 % against 0.5 % (gain 5 history 0, VDD)
    TOP        VSS 0.9744 % at (526.2840, 198.1800) clkbuf_7_4__f_clk_core
    FLAT       VSS 0.9927 % at (526.2840, 198.1800) clkbuf_7_4__f_clk_core, at the pairs 0.6659 %
    IRPAIR PASS ruston_slc top: 0.974 % against 1.5 %
    IRPAIR PASS ruston_slc sum: 1.246 % against 2.0 %
    IRPAIR PASS ruston_slc flat: 0.993 % against 2.0 %

The table below sets the sign-off's ir check of the same layouts (0.5 mW
on every macro) against the pair, against 3 mW on all 96 macros, and
against the case of 12 mW on every macro. Figures are the worst of VDD and
VSS.

=============================  ======  ===========  ======  ===========  ===========
Analysis                       Share   0.5 mW each  Pair    All at 3 mW  All at 12 mW
                                       (sign-off)
=============================  ======  ===========  ======  ===========  ===========
Partition alone                0.5%    0.20%        0.272%  0.272%       0.749%
Partition, at the pair's pins  ..      ..           0.187%  0.187%       0.749%
Top, partitions as blocks      1.5%    1.19%        0.974%  1.221%       3.362%
Sum                            2.0%    1.39%        1.246%  1.493%       4.111%
Top flat                       2.0%    ..           0.993%  1.180%       3.943%
=============================  ======  ===========  ======  ===========  ===========

The pair adds 0.17 to 0.19 point at its own pins and leaves the
partition's worst point at the clock root buffer, where the logic's
current crosses the M1 and M2 rails. In the top the worst points are the
top's own clock buffers in the east margin, and the pairs' pins reach
0.67% flat. No share is exceeded, so the partition's grid was not changed
and the partition was not closed again. The sign-off's ir check stays as
configured.

4. Solvers
==========

The same script was also run in OpenROAD, whose solver the sign-off's ir
check uses. On the sign-off's powers (0.5 mW added to each macro) it reads
the partition at 0.204% (VDD) and 0.180% (VSS), as the sign-off did. On
the pair it reads 0.204% in the partition alone, 0.176% at the pair, 1.096%
at the top with the partitions as blocks, 1.300% for the sum and 0.846%
flat (0.698% at the pairs). The router's solver reads the partition's
logic about 0.07 point higher and the lumped top about 0.12 point lower.
OpenROAD took 4 minutes for the 32 pairs and 13 minutes for the top, so
the check runs on the router.

The sign-off's current file of the top shows why its figure at the
partitions' pins is high. The whole 15.2 mA of u_line0 enters its ten VDD
M6 pins at x = 133.824 um, the partition's centre. From there 11.6 mA
runs 1.73 um east along the M6 straps to the stacks of the M7 strap at
135.552 um (0.84 to 1.33 mA a stack), and 3.6 mA runs 9.07 um west to the
strap at 124.752 um. Its 1.19% at the partitions' pins is thus that of a
point load at each centre. The flat analysis draws each cell's current
where the cell stands and reads 0.25 point less in OpenROAD.

5. Failed and unchecked
=======================

The first case, 3 mW on all twelve macros, passed every share (1.221% at
the top, 1.180% flat), so it could not serve as the failing case. The case
now puts 12 mW on every macro and fails the partition and the top.

Not checked: dynamic drop, electromigration, and the 50% duty of a held
pair, which the analysis does not credit. The partition alone is fed along
its whole M6 pins, which the sum and the flat top cover. Cells without
power (taps and fillers) are not copied into the flat top. Every macro
figure rests on the estimate of 3 mW.
