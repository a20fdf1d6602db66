.. ===========================================================================
.. cell_breakdown.rst: routed cells of both levels by purpose
.. ===========================================================================

==============================
Routed cells by purpose
==============================

1. Breakdown
============

The partition's own cells rise from 21,623 synthesized to 24,182 routed,
and the top's from 10,497 to 21,205. ``make cell-breakdown`` sorts the
routed cells of each level by the name that the flow gave them, and writes
build/own/cell_breakdown.txt. A cell whose name stands in the synthesized
netlist is synthesized logic, since resizing, threshold swaps and the scan
swap keep the name. Every other cell is sorted by its name pattern.

The figures below come from the routed layouts of the current build. The
partition is route run 2, synthesized from the RTL at commit 5a1380f, and
the top is route run 5, laid out by the flow of commit 1749a37. Their whole
sign-off runs are recorded at commits 742b06a and 419843b. Both totals are
equal to the sign-off command's placed_cells, which counts every standard
cell but fillers, decaps and taps, tie cells included.

The table below gives the cells of each level by purpose.

==========================  =====================================  ========  ==========
Purpose                     Instance names                         slc_line  ruston_slc
==========================  =====================================  ========  ==========
Synthesized logic           as in the synthesized netlist            20,912      10,287
Tie cells                   TIEHI and TIELO cells                         0           1
Clock tree                  clkbuf_*, cfg_delay*                        186         313
Net buffering               rebuffer*                                 1,944       8,566
Setup repair, logic         remap*                                      427         244
Slew and length repair      max_length*, load_slew*                      13         254
Hold buffers                hold*                                       496       1,124
Port buffers                input*, output*                             204         415
Scan                        scan_out_8_buffer                             0           1
Other                       any other name                                0           0
Total                                                                24,182      21,205
==========================  =====================================  ========  ==========

The synthesized logic includes the flip-flops swapped to scan flops, 1,935
in the partition and 2,852 at the top. Neither level has a lockup latch or
a scan multiplexer. The one scan cell of the top is the buffer that drives
scan_out[8] from the last flop of the top's own chain, in place of the tie
cell that the netlist had there. Of the synthesized cells, 711 in the
partition and 209 at the top are gone from the layout. Setup repair
removed them or rebuilt their logic as remap cells, and scan stitching
removed the tie cells and buffers that had held scan_out low.

The cells that the total leaves out are given in the table below. The
fillers of the top fill its rows around the partitions, and no decap cell
is placed at either level.

==========================  ========  ==========
Cell                        slc_line  ruston_slc
==========================  ========  ==========
Taps and end caps              2,530       5,461
Fillers                       63,587     883,957
Decaps                             0           0
Macros and partitions             12           8
==========================  ========  ==========

2. Net buffering at the top
===========================

The rebuffer cells are 40% of the top's routed cells and 8% of the
partition's. The same script run on the placed DEFs finds most of them
there already. The placed figures come from this command.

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

The setup repair of the placement stage reports only 134 inserted buffers
in the partition and 97 at the top. The rest were inserted during
timing-driven global placement, by the repair of slew, load and fanout
limits that it runs, and its added area is 188 um2 in the partition and
769 um2 at the top. The top's own cells stand in the margins and the north
strip, and its nets reach partitions up to the die's width of 545 um away,
so repeaters on those nets are expected. The nets that the buffers sit on
were not counted, and the buffers' share of the top's cell area was not
measured.

3. Command
==========

The record was written from this command, on the build that holds the
two routed runs named above.

.. code-block:: text

   make cell-breakdown

   Sign-off placed_cells 24182 in build/signoff/slc_line/report.json, equal to the total above
   Sign-off placed_cells 21205 in build/signoff/ruston_slc/report.json, equal to the total above
