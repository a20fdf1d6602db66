.. ===========================================================================
.. ruston_slc_extraction.rst: flow and sign-off extraction of the top
.. ===========================================================================

==============================================
Ruston-SLC flow and sign-off extraction
==============================================

1. Clock branches on both extractions
=====================================

On the routed top of release 1.1 (clean build of commit 1e77c2c,
``build/ruston_slc/layout/10_finish.odb``), ``make extraction-compare``
read the clock of clk_core 17.6 ps early on average and 28.1 ps early at
the latest on the flow's extraction, against the SPEF of the sign-off run
(``build/signoff/ruston_slc/parasitics/SS.spef``). The latest clock pins
are the report merge registers of the east margin, such as
u_rpt_merge.pack_error[0][27] (410.0 ps against 438.1 ps at SS). The
table below follows that branch net by net at SS. R and C are the totals
of each file, the Elmore delay runs from the driver to the next buffer on
the branch, and the wire delay is the arrival difference that the
router's timer reads from the driver's output to that input (the first row
includes the port's driving cell).

========================  ============  ===========  =============  =============  ===========
Net                       Longest wire  R (ohm)      C (fF)         Elmore (ps)    Wire (ps)
                                        flow / so    flow / so      flow / so      flow / so
========================  ============  ===========  =============  =============  ===========
clk_core                  M7 69.6 um    983 / 987    8.30 / 9.51    3.87 / 4.97    25.3 / 28.4
clknet_0_clk_core         M7 65.2 um    1015 / 1022  8.32 / 8.21    4.16 / 4.80    6.1 / 6.6
clknet_1_0_0_clk_core     M6 230.7 um   2967 / 2973  26.11 / 28.96  11.22 / 17.30  13.3 / 18.3
clknet_2_1__f_clk_core    M6 148.0 um   3906 / 3925  35.38 / 36.02  14.27 / 21.53  15.4 / 21.6
clknet_3_3_0_clk_core     M6 28.1 um    503 / 508    3.25 / 3.30    0.83 / 1.02    2.0 / 2.2
clknet_4_4_0_clk_core     M7 64.3 um    2350 / 2363  17.18 / 17.48  6.06 / 5.84    7.0 / 9.9
clknet_5_8_0_clk_core     M7 56.2 um    921 / 929    8.32 / 8.90    3.84 / 3.90    5.0 / 6.3
clknet_6_10_0_clk_core    M7 56.4 um    980 / 989    8.34 / 8.84    3.93 / 3.50    6.1 / 7.3
clknet_7_9__f_clk_core    M7 49.1 um    2259 / 2325  10.60 / 11.28  4.01 / 4.83    6.1 / 7.5
clknet_leaf_236_clk_core  M7 23.3 um    919 / 943    7.97 / 7.96    2.33 / 2.74    3.5 / 4.0
========================  ============  ===========  =============  =============  ===========

Over the branch the wires take 89.8 ps on the flow's file and 112.1 ps on
sign-off's, and the ten buffers 5.8 ps more on sign-off's, from the
slower edges. The totals of R differ by 1% and those of C by 5%, while
on the two long M6 nets sign-off's Elmore delays are half as large again,
so the gap lies in where the capacitance sits on the resistance. The flow's
file breaks the ten nets into 410 resistors of at most about 50 ohm and
spreads each wire's coupling along it, which keeps each load's Elmore
delay. Sign-off's file has 215 resistors: each straight run is one
resistor, its ground capacitance is shared by its two nodes, and its
coupling capacitance hangs at its far node. The M6 run of 107.96 um on
clknet_2_1__f_clk_core that leads to clkbuf_3_3_0_clk_core is one resistor
of 1,282.6 ohm there, with 2.9 fF at its near node and 12.2 fF, of which
9.3 fF are couplings, at its far node::

    *11482:69 -> *11482:71   R 1282.56   Cdown 12.21 fF   R*Cdown 15.66 ps

The flow's file carries the same run as 26 pieces of 49.3 ohm, with 8.7 ps
of Elmore delay along them. The trunks of the top's tree are such long M6
and M7 runs, so every level of the tree adds a few picoseconds on
sign-off's file.

The sign-off extraction's resistors keep their shapes, so its figures
can be given by layer. Over the ten nets of the branch they are as below.
The flow's extraction keeps no shape for its pieces, and its totals by net
are those of the first table.

=======  =======  =========  ========  ========  ==============
Layer    Pieces   Length     R (ohm)   C (fF)    of it coupling
=======  =======  =========  ========  ========  ==============
M7       18       518.4 um   6,508     72.1      21.3
M6       14       414.0 um   5,048     53.6      24.5
M5       9        71.3 um    1,534     11.0      6.9
M2-M4    77       9.4 um     1,242     1.8       0.6
Vias     97       ..         2,632     2.0       0.5
=======  =======  =========  ========  ========  ==============

The via pieces include the short metal beside each cut. The cut
resistances are the same in both files. The layout stages source the
kit's setRC.tcl, which gives V1 to V8 their resistance (17.2, 11.8, 8.2
and 6.3 ohm) on the database itself, so the flow's extraction had them
all along. Setting them again changed nothing, as an earlier record had
found: the flow's SPEF of 10_finish.odb came out byte for byte the same.

2. Fix
======

The flow's extraction keeps each load's Elmore delay with any limit on
its pieces and with each older engine that it offers, so none of its
settings reads these branches as sign-off does. The top's route and ECO
stages therefore extract as sign-off does. Each extraction writes the
routed DEF and runs OpenROAD on it
(``flow/ruston_slc/extract.tcl``) with the kit's rules and the cut
resistances that the stage holds, and the stage reads the SPEF for both
corners. Each extraction takes about 15 s. The ``extraction-compare``
target extracts the top's flow figures the same way, and the partition
keeps the router's extraction. On the release 1.1 layout the comparison
then gives the same figures on both files:

==========  ==============  =========  ========  ==========  ===========
Corner      Extraction      Setup      Hold      Mean clock  Worst clock
==========  ==============  =========  ========  ==========  ===========
SS          flow, before    +75.7 ps   +42.3 ps  381.5 ps    410.0 ps
SS          flow, after     +58.2 ps   +42.1 ps  399.1 ps    438.1 ps
SS          sign-off        +58.2 ps   +42.1 ps  399.1 ps    438.1 ps
FF          flow, before    +200.5 ps  +13.9 ps  230.8 ps    245.4 ps
FF          flow, after     +184.4 ps  +12.7 ps  245.1 ps    268.0 ps
FF          sign-off        +184.4 ps  +12.7 ps  245.1 ps    268.0 ps
==========  ==============  =========  ========  ==========  ===========

The partition's figures did not change (flow against sign-off: mean clock
196.3 against 196.3 ps and worst 206.8 against 207.8 ps at SS, 114.7
against 115.2 ps and 123.6 against 125.8 ps at FF, setup +41.4 against
+48.9 ps, hold +11.8 against +10.9 ps). Its setup gap is on the safe
side and lies in the data path of u_update.gain_new_q[11], where each of
about 30 stages reads 0.1 to 1 ps slower on the flow's file. Its hold
reads 0.9 ps better on the flow's file.

3. The session's reading of the sign-off SPEF
=============================================

The comparison read setup +58.2 ps on the sign-off SPEF, where the whole
sign-off run of the same layout read +64.3 ps. The gap lies in the port
budgets, which count from the clock arrival of one reference register,
the one nearest the mean (specification, section 3). The constraints pick
it when they are read. The session reads them before any parasitics, so
it picks u_rpt_merge.pack_error[1][50], whose late arrival on the sign-off
SPEF is 417.0 ps. The sign-off run reads them after its extraction and
picks u_rpt_merge.pack_error[2][1] at 400.6 ps. Inputs are launched at that
arrival, so the session reads dec_ready to u_dec_merge.dec_data[24] at
+58.2 ps, its worst path, where the run reads +78.3 ps.

The two timers also read the reference differently at outputs. The
sign-off timer counts an output budget from the reference's late arrival
without reconvergence credit. The router's timer counts it from the early
arrival, and credits the part of the tree that the reference shares with
the launching register. The run's worst path, u_rpt_merge.rpt_data[43]
to rpt_data[43], reads +64.3 ps there and +72.7 ps in the session, whose
reference shares the tree down to clkbuf_7_10__f_clk_core (44.4 ps of
credit). Both effects were confirmed on the same SPEF at SS:

==========================================  =============================  ========  =============  ========
Timer, constraints read                     Reference register             Late      Worst path     Setup
==========================================  =============================  ========  =============  ========
Sign-off run                                u_rpt_merge.pack_error[2][1]   400.6 ps  rpt_data[43]   +64.3 ps
OpenSTA, after the SPEF                     u_dec_merge.hold_word[4][7]    399.8 ps  rpt_data[43]   +63.5 ps
OpenSTA, before the SPEF                    u_rpt_merge.pack_error[4][56]  425.0 ps  dec_ready      +53.9 ps
Router, before the SPEF (the comparison)    u_rpt_merge.pack_error[1][50]  417.0 ps  dec_ready      +58.2 ps
Router, with the run's reference register   u_rpt_merge.pack_error[2][1]   400.6 ps  rpt_data[43]   +41.4 ps
Router, after the SPEF                      u_dec_merge.hold_word[7][23]   400.1 ps  rpt_data[43]   +32.2 ps
==========================================  =============================  ========  =============  ========

Read after the SPEF, OpenSTA picked another register near the mean and
still came within 0.8 ps of the run, while the router's timer moves with
the credit that its reference shares with rpt_data[43]. The comparison
therefore keeps one reference for both files, picked before any
parasitics, and its log names it. On hold the session read +12.7 ps at
FF, as the run did.

4. Hold margin back to 10 ps
============================

With the top timed on sign-off's extraction, route and ECO repair hold to
the 10 ps of section 7.4 again, and the top's route, ECO and finish stages
were run once more on release 1.1's tree (top_route_15). Its sign-off run
of the parasitics, slack, clocks and electrical groups
(``build/signoff/h3_route``) passed. The table compares it with
top_route_14 of the clean build.

==========================================  ==================  ==================
Figure                                      top_route_14        top_route_15
==========================================  ==================  ==================
Hold margin of the repair                   12 ps               10 ps
Hold buffers, route and ECO                 310 and 7           303 and 2
Flow after ECO, setup SS / hold FF          +78.9 / +12.9 ps    +79.9 / +12.2 ps
Sign-off setup at SS                        +64.3 ps            +79.3 ps
Sign-off hold at FF                         +12.7 ps            +12.7 ps
Clock mean / worst at SS, flow extraction   381.5 / 410.0 ps    397.4 / 435.2 ps
Clock mean / worst at SS, sign-off's        399.1 / 438.1 ps    397.4 / 435.2 ps
Clock skew / pin slew (sign-off)            53.1 / 51.3 ps      51.0 / 50.2 ps
Flat setup SS / hold FF                     +15.1 / +10.9 ps    +31.3 / +10.3 ps
Placed cells / cell area                    14,616 / 2,342 um2  14,604 / 2,341 um2
==========================================  ==================  ==================

The comparison on top_route_15 gives the same figures on both files again
(setup +83.3 ps and hold +40.9 ps at SS, +197.3 and +12.7 ps at FF, clock
mean and worst 243.5 and 265.6 ps at FF). Sign-off's setup moved by
15 ps on the path to rpt_data[43], whose rerouted output net is lighter
(10.8 against 12.3 fF at _11153_/Y) and whose launching clock arrives
6 ps sooner. Sign-off picked u_ingress.entry_data[0][3] as the reference.
The flat figures are the project's flat timing check on the netlist and
SPEF of that sign-off run, with the partition's of the clean build.

5. What remains
===============

The flow's setup at the top still differs from sign-off's on the port
paths, by the reference register and the timers' reading of it (section
3). On top_route_15 the ECO stage read +79.9 ps against sign-off's
+79.3 ps, 0.6 ps on the unsafe side, and the comparison +83.3 ps, 4.0 ps
on the unsafe side. Hold at the ECO stage read 0.5 ps under sign-off's,
on the safe side. Repair on the global routes still times on the router's
own estimates, which this change leaves as they were, and how early they
read the clock was not measured.

No whole sign-off run was made of top_route_15. Its placement and routing
checks passed in a run of their own (``build/signoff/h3_layout``), while
DRC, LVS, IR and the other groups stand unchecked on this layout. The
partition was not run again, and its hold reads 0.9 ps better on the
flow's extraction than on sign-off's (section 2).
