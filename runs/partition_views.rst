.. ===========================================================================
.. partition_views.rst: partition views, flat timing and extraction
.. ===========================================================================

=========================================================
Ruston-SLC partition views against flat timing
=========================================================

1. The path to scan_out[2]
==========================

Release 1.0 listed the path from a partition to scan_out[2] as 36.2 ps
worse flat than on the partition views, with the cause not found. The
view's arc for that port was set against the partition's own timing on
the sign-off extraction, in the build of release 1.0 (commit d62be03), at
SS. scan_out[2] of the top is driven by u_line2's scan_out[3].

=================================  ==========  ==========
Figure                             Flat        Views
=================================  ==========  ==========
u_line2/clk_core arrival           208.3 ps    208.3 ps
Arrival at the partition pin       526.0 ps    525.8 ps
Partition pin less its clock pin   317.7 ps    317.4 ps
Arrival at scan_out[2]             748.1 ps    747.7 ps
Reference register (budget)        1,333.0 ps  1,331.4 ps
Reconvergence credit               13.1 ps     19.9 ps
Slack                              +67.9 ps    +73.6 ps
=================================  ==========  ==========

The view's clock-to-output arc is within 0.3 ps of the partition's own
path, so no early clock arrival is hidden in it. The flow's extraction of
the routed partition also gives the same clock arrivals as the sign-off
extraction: 196.3 ps on average over its 1,947 register clock pins on
both, and 206.8 against 207.8 ps at the latest (section 3). Flat and on
the views the endpoint differs by 5.7 ps, and that comes from the port
budget. Flat timing counts the partitions' registers in the mean that
picks the reference register, so the reference moves from
u_ingress.tone_data[141] to u_line6/u_gain.g_i[0], and with it the
reconvergence credit of the capture path.

The 36.2 ps of the release 1.0 record set flat +67.9 ps against a
sign-off figure of +104.1 ps that was not the path to scan_out[2]. The
top's sign-off report lists twelve paths, none of which leaves a
partition. That record was therefore wrong, not the views.

The statement in the release 1.0 hand-off record and integration notes
that the flow's extraction leaves the cut resistances out and puts the
clock arrivals 45 to 50 ps early was not borne out either. Setting the
cut resistances on the technology's cut layers changed nothing in the
flow's SPEF, whose total resistance lies 1.8% under the sign-off SPEF's
on the partition. At the top, the flow's extraction reads the partition
clock pins 10 to 15 ps earlier than sign-off's (section 3). The rest of
the 45 to 50 ps was the port driving cell on clk_core, about 35 ps at SS,
which the hand-off views of release 1.0 had left out.

2. Views on the sign-off extraction
===================================

The partition's views are now written from a parasitics-only run of the
sign-off command on the routed partition, one corner a session, in place
of the flow's extraction. Each partition port group was then timed flat
and on the views, setup at SS and hold at FF, by ``make
own-partition-ports``, on the top's sign-off SPEF of release 1.0. The
table below gives the worst slack of each group and the difference, views
less flat, with the views of release 1.0 and the new ones.

======  ======  =====  ========  ==========  ==========
Group   Dir     Check  Flat      Old views   New views
======  ======  =====  ========  ==========  ==========
acc     input   setup  +236.89   +0.86       +0.06
acc     output  setup  +204.24   -3.74       -0.32
busy    output  setup  +291.03   -4.21       -0.33
dec     input   setup  +172.19   -2.78       +0.06
dec     output  setup  +159.15   -1.46       -0.32
held    output  setup  +324.92   -6.92       -0.34
rpt     input   setup  +138.98   -2.41       +0.05
rpt     output  setup  +172.15   -6.40       -0.45
rst     input   setup  +195.14   -9.01       +0.06
scan    input   setup  +526.63   +0.49       +0.05
scan    output  setup  +67.95    +5.66       +4.96
tone    input   setup  +171.50   +2.70       +0.07
tone    output  setup  +376.00   -2.48       -0.35
acc     input   hold   +120.48   -0.55       -0.09
acc     output  hold   +130.54   +1.23       +0.02
busy    output  hold   +49.09    +1.16       +0.00
dec     input   hold   +77.92    +1.10       -0.09
dec     output  hold   +54.70    -0.31       +0.03
held    output  hold   +49.78    +2.00       -0.02
rpt     input   hold   +93.00    +1.65       -0.04
rpt     output  hold   +55.71    -0.48       +0.10
rst     input   hold   +73.68    +0.52       -0.07
scan    input   hold   +51.56    +0.38       -0.09
scan    output  hold   +96.63    -14.46      -16.94
tone    input   hold   +58.41    -0.82       -0.07
tone    output  hold   +61.03    +0.33       +0.04
======  ======  =====  ========  ==========  ==========

Every group now agrees within 0.5 ps but the scan outputs. The setup
figure of scan_out is the port-budget reference of section 1. The hold
figure is a path that leaves u_line2 at its scan_out[2] and comes back at
its scan_in[3], the top's link between two of its chains. Flat, launch
and capture share the partition's own clock tree and get its
reconvergence credit, which a view cannot give, so the view is 16.9 ps
pessimistic there. The check reports both as explained, and fails any
other group over 2 ps or 1%. It fails when the views of the tone inputs
are made 5 ps short (tests/cases/ports_views_shifted.awk).

In the clean build of release 1.1, own-partition-ports timed the new
layout flat and on its views. Every group agreed within 2.2 ps or 1%
(tone outputs at SS, 361.5 ps flat against 359.3 ps on the views, was
the largest), and the scan outputs were again explained: setup +100.0 ps
flat against +130.7 ps to scan_out[5], hold +92.2 ps flat against
+79.7 ps on u_line2's link from chain 2 to chain 3.

3. Flow and sign-off extraction
===============================

The flow's repair stages time on the flow's extraction. ``make
extraction-compare`` reads each level's final database, times it once on
the flow's extraction and once on the sign-off run's SPEF under the
functional constraints in one session, and gives the figures below for
the layouts of the clean build of release 1.1 (sign-off summary). Setup
and the clock arrivals are at SS, hold at FF, and the arrivals are those
of clk_core at every register clock pin of the level (at the top, with
the partitions' clock pins).

==========  ==========  ========  ========  ==========  ==========
Level       Extraction  Setup     Hold      Mean clock  Worst clock
==========  ==========  ========  ========  ==========  ==========
slc_line    flow        +41.4 ps  +11.8 ps  196.3 ps    206.8 ps
slc_line    sign-off    +48.9 ps  +10.9 ps  196.3 ps    207.8 ps
ruston_slc  flow        +75.7 ps  +13.9 ps  381.5 ps    410.0 ps
ruston_slc  sign-off    +58.2 ps  +12.7 ps  399.1 ps    438.1 ps
==========  ==========  ========  ========  ==========  ==========

In the partition the two extractions agree on the clock, and the flow is
7.5 ps pessimistic on setup and 0.9 ps optimistic on hold. At the top the
flow's extraction reads the clock 17.6 ps early on average and 28.1 ps
early at the latest, and setup 17.5 ps and hold 1.2 ps better than the
sign-off extraction. The hold gap is why the top now repairs hold to
12 ps (run record Ruston-SLC top-level outline). The setup gap costs no
repair at present, since setup is met with 64 ps to spare at sign-off,
but the flow's setup figure at the top must be read as about 18 ps too
good. The top's whole sign-off run reads +64.3 ps setup and +12.7 ps
hold, and the partition's +49.2 ps and +10.9 ps. The session's own
reading of the sign-off SPEF agrees with those within 0.3 ps at the
partition and on hold, and lies 6.1 ps under the top's setup, a
difference that was not traced. The cause of the
top's clock gap was not isolated: the total resistance and capacitance
of the top's clock nets differ by 2 to 3% between the two files, and
the flow's SPEF breaks each net into several times more segments.

Both open points of this section were settled after release 1.1 (run
record Ruston-SLC flow and sign-off extraction). The clock gap comes from
where each extraction puts the capacitance along the long M6 and M7 runs
of the top's tree, not from their totals. Sign-off's keeps each straight
run as one resistor with its coupling at the far end, and the flow's
spreads it over pieces of about 50 ohm. The top's routed stages now
extract as sign-off does, with OpenROAD from a DEF, and read the same
clock arrivals and slacks as sign-off, so the top repairs hold to 10 ps
again. The 6.1 ps of setup lay in the port budgets' reference register,
which the session picked before reading any parasitics. The partition
keeps the flow's extraction, and its figures above still hold.
