.. ===========================================================================
.. cell_breakdown.rst: routed cells of both levels by purpose
.. ===========================================================================

==============================
Routed cells by purpose
==============================

1. Breakdown
============

The partition's own cells rise from 21,870 synthesized to 24,649 routed,
and the top's from 10,497 to 21,114. ``make cell-breakdown`` sorts the
routed cells of each level by the name that the flow gave them, and writes
build/own/cell_breakdown.txt. A cell whose name stands in the synthesized
netlist is synthesized logic, since resizing, threshold swaps and the scan
swap keep the name. Every other cell is sorted by its name pattern.

The figures below come from the routed layouts of the clean build of
commit d62be03, which synthesized and laid out both levels from an empty
build folder. Both totals are equal to the sign-off command's placed_cells
in that build's whole sign-off runs, which count every standard cell but
fillers, decaps and taps, tie cells included.

The table below gives the cells of each level by purpose.

==========================  ==================================  ========  ==========
Purpose                     Instance names                      slc_line  ruston_slc
==========================  ==================================  ========  ==========
Synthesized logic           as in the synthesized netlist         21,086      10,088
Tie cells                   TIEHI and TIELO cells                      0           1
Clock tree                  clkbuf_*, clkload*, cts_*,               149         312
                            cfg_delay*
Net buffering               rebuffer*                              2,040       8,810
Setup repair, logic         remap*, split*, clone*                   443         443
Slew and length repair      max_length*, load_slew*,                   9         330
                            fanout*, max_cap*, wire*
Hold buffers                hold*                                    718         714
Port buffers                input*, output*                          204         415
Scan                        scan_out_*_buffer, lockup*,                0           1
                            scan_mux*
Other                       any other name                             0           0
Total                                                             24,649      21,114
==========================  ==================================  ========  ==========

The synthesized logic includes the flip-flops swapped to scan flops, 1,935
in the partition and 2,852 at the top. Neither level has a lockup latch or
a scan multiplexer. The one scan cell of the top is the buffer that drives
scan_out[8] from the last flop of the top's own chain, in place of the tie
cell that the netlist had there. Of the synthesized cells, 784 in the
partition and 408 at the top are gone from the layout. Setup repair
removed them or rebuilt their logic as remap cells, and scan stitching
removed the tie cells and buffers that had held scan_out low.

The cells that the total leaves out are given in the table below. The
fillers of the top fill its rows around the partitions, and no decap cell
is placed at either level.

==========================  ========  ==========
Cell                        slc_line  ruston_slc
==========================  ========  ==========
Taps and end caps              2,530       5,461
Fillers                       61,871     888,508
Decaps                             0           0
Macros and partitions             12           8
==========================  ========  ==========

2. Net buffering at the top
===========================

In the clean build the rebuffer cells are 41.7% of the top's routed cells
and 8.3% of the partition's. The placed layouts of that build were not
sorted. The comparison below comes from the earlier build that held the
partition's route run 2 and the top's route run 5, whose routed totals
were 24,182 and 21,205 cells. On those runs the same script, run on the
placed DEFs, found most of the rebuffer cells there already. The placed
figures come from this command.

.. code-block:: text

   make cell-breakdown OWN_DIR=build/own/placed \
       OWN_SLC_LINE_DEF=build/slc_line/layout/results/5_place.def \
       OWN_RUSTON_SLC_DEF=build/ruston_slc/layout/6_place.def

The table below sets the placed and routed counts side by side.

==========================  ==========  ==========  ==========  ==========
Cells                       slc_line    slc_line    ruston_slc  ruston_slc
                            placed      routed      placed      routed
==========================  ==========  ==========  ==========  ==========
Net buffering                  2,041       1,944       8,576       8,566
Setup repair, logic              305         427         175         244
Slew and length repair             8          13         207         254
Total                         23,672      24,182      19,720      21,205
==========================  ==========  ==========  ==========  ==========

In those runs the setup repair of the placement stage reported only 134
inserted buffers in the partition and 97 at the top. The rest were
inserted during timing-driven global placement, by the repair of slew,
load and fanout limits that it runs, and its added area was 188 um2 in
the partition and 769 um2 at the top. The top's own cells stand in the
margins and the north strip, and its nets reach partitions up to the
die's width of 545 um away, so repeaters on those nets are expected. The
nets that the buffers sit on were not counted, and the buffers' share of
the top's cell area was not measured.

3. Command
==========

The record was written from this command, which the clean build of
commit d62be03 ran after its whole sign-off runs.

.. code-block:: text

   make cell-breakdown

   Sign-off placed_cells 24649 in build/signoff/slc_line/report.json, equal to the total above
   Sign-off placed_cells 21114 in build/signoff/ruston_slc/report.json, equal to the total above

4. Release 1.1
==============

Sections 1 to 3 give release 1.0. The clean build of release 1.1 ran the
same command on its routed layouts. The partition is unchanged (24,649
cells). The top's cells by purpose are given below, release 1.0 first.

==========================  ===========  ===========
Purpose                     Release 1.0  Release 1.1
==========================  ===========  ===========
Synthesized logic           10,088       10,210
Tie cells                   1            1
Clock tree                  312          334
Net buffering               8,810        0
Setup repair, logic         443          339
Slew and length repair      330          2,497
Hold buffers                714          807
Port buffers                415          427
Scan                        1            1
Total                       21,114       14,616
==========================  ===========  ===========

The net buffering of release 1.0 is gone, since timed placement keeps no
repair of its own, and the design repair of the finished placement now
names its buffers as a slew and length repair. The nets that the
repeaters sit on are counted by make repeater-census
(ruston_slc_repeaters.rst).
