.. ===========================================================================
.. ruston_slc_repeaters.rst: top-level repeaters, count, cause and fix
.. ===========================================================================

=================================
Ruston-SLC top-level repeaters
=================================

1. Census of release 1.0
========================

Release 1.0's routed top held 21,114 cells, 8,810 of them named rebuffer.
``make repeater-census`` traces every net of the top from its driver
through its tree of repeaters to the loads, and sorts the nets by the
pins they join. The table below is its reading of the routed database of
the clean build of commit d62be03. Repeaters count every single-input
buffer or inverter that the flow inserted, the clock tree and hold
buffers included. At opt. is what each net's wire would take at the
delay-optimal BUFx4 spacing of its layers, and Per 100 is repeaters per
100 um of routed wire.

=========================  ======  =========  =======  ========  =======  =======
Class                      Nets    Repeaters  At opt.  Area um2  Wire um  Per 100
=========================  ======  =========  =======  ========  =======  =======
Clock                      2       312        39       48.6      8,829    3.53
Ingress to partitions      376     1,321      188      116.6     57,253   2.31
Partitions to merges       488     2,323      361      264.5     107,455  2.16
Access bus                 339     2,284      377      304.8     109,410  2.09
Scan                       64      684        91       85.3      20,153   3.39
Resets                     27      114        19       13.4      4,423    2.58
Ports to margin registers  380     911        0        74.3      5,173    17.61
Within one margin          9,742   2,344      38       227.5     70,242   3.34
Other                      115     288        3        38.8      9,874    2.92
Total                      11,533  10,581     1,116    1,174.0   392,812  2.69
=========================  ======  =========  =======  ========  =======  =======

The census's wire reference gives, at SS with the 320 ps slew limit that
the libraries set (the constraints set none), a delay-optimal BUFx4
spacing of 121 um on M2, 180 um on M4 and 244 um on M6, and a longest
unbuffered wire of 174 to 349 um. The three classes that cross the die
between the partitions and the margins held 5,928 repeaters against 926
at that spacing. On their chains the median spacing was 33 to 40 um on
every layer from M2 to M7, so the layer was not the cause. The input
slews at the channel repeaters were 36.7 ps at the median and 86.9 ps at
most, far under the limit.

2. Cause
========

The repeaters came from the timed global placement. Its repairs buffered
nets among the hardened partitions to sharpen their edges against
crosstalk, to an edge of about 71 ps, which no limit of the specification
asks for (the flow's logs name the nets into or over blocks that need
sharper edges). The repair that did it was also made part way through
placement, at an overflow of 0.20 to 0.30, and kept, so its buffers were
placed for wires that the finished placement no longer had. The repair
after placement added only 94 buffers. The router's settings for the
top's stages now end the crosstalk cures (tools/README.rst), and timed
placement keeps none of its own repairs, so design repair buffers the
finished placement once.

3. Runs
=======

Each step was judged at placement, on the 12 um margins of release 1.0,
with the census on the placed database.

=============  ====================================  =========  ========  ============
Run            Change                                Repeaters  Area um2  Setup (ps)
=============  ====================================  =========  ========  ============
top_place_9    release 1.0 with the new partition    9,577      1,034.0   +67.9
               views
top_place_10   crosstalk cures ended                 5,034      394.6     +54.0
top_place_11   and no repair kept inside placement   2,644      367.1     +86.2
=============  ====================================  =========  ========  ============

Setup is the flow's figure at SS on estimated wires. The first run with
the cures ended stopped at its scan chain check, because repair had put
a CKINVDCx20 inverter on scan_in[6], which the check's trace did not look
through. The trace now takes CKINV cells as it takes BUF and INV cells.
The first whole sign-off run on the new outline failed one capacitance
limit (_17363_/Y at 23.09 fF against 23.04 fF at SS), so the design
repair after the clock tree keeps 10% of the slew and capacitance limits
in hand, and the next run passed it.

4. Release 1.1
==============

The census of release 1.1's routed top is given below, from the clean
build named in the sign-off summary. Ports to margin registers hold the
399 port buffers and 305 hold buffers, and Within one margin 486 hold
buffers.

=========================  ======  =========  =======  ========  =======  =======
Class                      Nets    Repeaters  At opt.  Area um2  Wire um  Per 100
=========================  ======  =========  =======  ========  =======  =======
Clock                      2       334        47       41.5      10,314   3.24
Ingress to partitions      376     396        208      69.1      62,565   0.63
Partitions to merges       488     724        336      112.5     108,646  0.67
Access bus                 339     697        309      105.7     106,934  0.65
Scan                       69      218        69       34.6      17,918   1.22
Resets                     27      31         13       5.0       3,551    0.87
Ports to margin registers  399     704        0        58.9      7,273    9.68
Within one margin          9,780   933        69       113.8     89,671   1.04
Other                      71      28         2        3.7       6,253    0.45
Total                      11,551  4,065      1,053    544.9     413,125  0.98
=========================  ======  =========  =======  ========  =======  =======

The crossing classes now take 0.63 to 0.67 repeaters per 100 um, the
delay-optimal figure of the placement's wire estimate (0.67). The top
against release 1.0 is given below, from the whole sign-off runs of the
two clean builds. Power is at TT with the workload's activity, and the
top's own part leaves out the eight partitions' 85.24 mW, which are the
same in both.

==========================  ===========  ===========
Figure                      Release 1.0  Release 1.1
==========================  ===========  ===========
Placed cells                21,114       14,616
Cell area                   2,941.3 um2  2,341.9 um2
Repeaters (census)          10,581       4,065
Top's own power at TT       7.21 mW      7.00 mW
Block power at TT           92.46 mW     92.25 mW
==========================  ===========  ===========
