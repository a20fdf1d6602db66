.. ===========================================================================
.. handoff_views.rst: hand-off views of the clean build
.. ===========================================================================

===========================
Hand-off views
===========================

1. Run
======

The clean build of commit d62be03 ran ``make handoff`` as part of ``make
signoff``, after the whole sign-off runs of both levels, and it took 19 s
in 17 layout sessions. It wrote every view from the final databases of
that build, the top's ruston_slc.odb (sha256 ``4da7e69c``) and the
partition's slc_line.odb (``fb08acdd``), which are the ones whose DEFs the
whole sign-off runs read. The layout stages were not rerun, because ``make
handoff`` reads the final databases and does not make them.

The abstract check, the model comparison at each corner and the check of
the resolved constraints at each corner passed, after each check had
failed on its planted case.

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS TT: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS FF: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs keep their slack, outputs lose at most 52.7 ps (limit 53.2 ps)
   SDC PASS build/handoff/ruston_slc.func.tt.sdc: inputs keep their slack, outputs lose at most 37.1 ps (limit 37.6 ps)
   SDC PASS build/handoff/ruston_slc.func.ff.sdc: inputs keep their slack, outputs lose at most 28.9 ps (limit 29.6 ps)

The shift-mode files gave the same SDC lines as the functional ones at
each corner.

Both SPEF files are the whole sign-off runs' own extraction, copied. The
views of the clean build of commit 142084c had been written on the layout
flow's extraction, and their port budgets had been resolved without the
port driving cells, so the SS reference of clk_core was
u_ingress.tone_data[127] at 333.0 ps late against the sign-off run's
u_rpt_merge.pack_error[3][28] at 381.6 ps. Commit d62be03 made both
changes, and the reference now equals the sign-off run's. This record
first put the 48.6 ps down to cut resistances missing from the flow's
extraction, which put the clock arrivals 45 to 50 ps early. That was not
borne out (run record Ruston-SLC partition views against flat timing,
section 1): setting the cut resistances changed nothing in the flow's
extraction, which reads the top's clock pins of the partitions 10 to
15 ps earlier than sign-off's, and the port driving cell on clk_core,
about 35 ps at SS, made the rest.

2. Model against the routed top
===============================

For each port the routed top was timed with the sign-off parasitics and
the partition's model of the same corner, and the top's Liberty model was
timed as the one instance of a wrapper, both under the functional
constraints without set_driving_cell (ideal input slew, 10 fF on every
output). Setup is the capture edge less the required time at the pin, and
hold the required time of the earliest arrival, both counted from the
clock edge at the clock pin. Clock-to-output is the latest and earliest
arrival at the pin. Every figure includes the 5% derates and the clock
uncertainty. The table below gives the worst figure of each port group,
model first, then the routed top, in ps.

======  ======  ==============  ==============  ==============  ==============
Group   Corner  Setup           Hold            Clock-to-out    Clock-to-out
                                                (latest)        (earliest)
======  ======  ==============  ==============  ==============  ==============
eq\_    SS      130.1 / 130.1   238.3 / 238.3   574.7 / 573.9   487.5 / 487.6
dec\_   SS      27.8 / 27.8     219.5 / 219.5   596.0 / 595.2   444.7 / 444.8
rpt\_   SS      25.6 / 25.6     233.3 / 233.3   624.0 / 623.3   453.6 / 453.7
axi\_   SS      70.4 / 70.4     334.4 / 334.4   840.0 / 839.2   535.5 / 535.6
scan\_  SS      -40.3 / -40.3   251.5 / 251.5   860.0 / 859.0   547.0 / 547.1
eq\_    TT      64.0 / 64.0     201.6 / 201.6   417.2 / 416.9   357.7 / 357.8
dec\_   TT      4.8 / 4.8       179.8 / 179.8   431.3 / 430.9   329.7 / 329.8
rpt\_   TT      14.2 / 14.2     188.6 / 188.6   452.4 / 451.9   335.2 / 335.3
axi\_   TT      27.9 / 27.9     262.6 / 262.6   605.0 / 604.4   386.6 / 386.9
scan\_  TT      -32.8 / -32.8   205.7 / 205.7   620.1 / 619.3   409.2 / 409.3
eq\_    FF      30.4 / 30.4     176.8 / 176.8   328.5 / 328.1   283.8 / 283.9
dec\_   FF      -4.6 / -4.6     156.6 / 156.6   340.2 / 339.8   265.1 / 265.2
rpt\_   FF      13.0 / 13.0     164.3 / 164.3   356.2 / 355.8   265.5 / 265.5
axi\_   FF      8.8 / 8.8       215.1 / 215.1   467.7 / 467.3   299.6 / 299.8
scan\_  FF      -26.9 / -26.9   176.5 / 176.5   481.4 / 480.9   330.4 / 330.5
======  ======  ==============  ==============  ==============  ==============

Port by port, setup and hold agree within 0.01 ps. The model's latest
clock-to-output is up to 1.0 ps later than the top's (rpt_data[6] at SS)
and its earliest up to 0.45 ps earlier (scan_out[4] at SS), which is the interpolation of the
model's tables between their load points of 5.76 and 46.08 fF at the
10 fF load. Both stay within the limit of 2 ps or 1% of the top's figure,
whichever is larger. The ports axi_araddr[1:0], axi_awaddr[1:0], scan_en
and scan_mode reach no register in func, on both sides.

The reset ports are the two differences above the limit. Their bound is
a maximum delay without clock latency, which Liberty cannot express, so
the model gives each a setup arc against its clock, in which the clock
tree's insertion delay counts. The figures below are setup in ps.

==========  ======  ========  ===========  ============
Port        Corner  Model     Routed top   Difference
==========  ======  ========  ===========  ============
rst_core_n  SS      -130.9    176.4        -307.4
rst_cfg_n   SS      -316.9    58.2         -375.2
rst_core_n  TT      -108.6    122.4        -231.0
rst_cfg_n   TT      -241.3    38.5         -279.8
rst_core_n  FF      -95.3     92.6         -188.0
rst_cfg_n   FF      -194.0    29.1         -223.1
==========  ======  ========  ===========  ============

The comparison lists these two as explained, with that reason. The bound
itself stays in the delivered SDC, and the integration notes say so.

3. Resolved port budgets
========================

The constraints place every port budget against the clock arrival at a
reference register, the one nearest the mean of its clock's registers.
The session reads them after the parasitics, since a first try that read
them before chose u_dec_merge.dec_data[0] for clk_core instead of the
register that the parasitics give. The model is written without the port
driving cells, and the budgets are then resolved with them put back, as
the constraints set them. The script finds the same registers itself and
stops when they differ from the ones the constraints chose.

=========  ======  ======================================  ========  ========
Clock      Corner  Reference register                      Early     Late
=========  ======  ======================================  ========  ========
clk_core   SS      u_rpt_merge.pack_error[3][28]           331.47    381.57
clk_cfg    SS      u_axi_slave.req_wdata[11]               408.66    461.82
clk_core   TT      u_rpt_merge.pack_error[0][27]           247.66    285.29
clk_cfg    TT      u_axi_slave.axi_bresp[0]                300.01    337.13
clk_core   FF      u_rpt_merge.pack_tone[4][4]             202.65    232.22
clk_cfg    FF      u_axi_slave.axi_bresp[0]                235.93    264.81
=========  ======  ======================================  ========  ========

The routed top was timed under the original constraints, driving cells
included, and under the resolved files. Every input keeps its slack
exactly. An output loses at most its reference register's spread between
early and late arrival (52.7 ps at SS, 37.1 ps at TT, 28.9 ps at FF). The
check's limit is the larger spread of the two references at each corner,
that of clk_cfg. The plain numbers get no clock reconvergence credit, so
the delivered SDC is pessimistic on outputs by that much and never
optimistic.

4. Checks on planted faults
===========================

Each check was seen to fail on its case before its verdict counted. The
abstract check read a copy of the LEF edited by the case
``ruston_slc_lef_faults.sed``:

.. code-block:: text

   LEF FAIL build/handoff_work/lef_faults.lef: pin dec_valid at 100 70 101 71 is off the east edge
   LEF FAIL build/handoff_work/lef_faults.lef: no pin eq_valid
   LEF FAIL build/handoff_work/lef_faults.lef: M3 is not blocked over the outline
   LEF FAIL build/handoff_work/lef_faults.lef: 3 faults

The comparison read a copy of the SS model in which the case
``model_arc_shift.sed`` raised one value of the setup table of
eq_data[95]:

.. code-block:: text

   DIFFERS eq_data[95],setup: top -57.55 ps, model 70.00 ps, difference +127.55 ps
   COMPARE FAIL SS: 1 unexplained differences beyond 2.0 ps or 1.0%

5. Not checked
==============

The GDS is a copy of the merged stream of the layout flow and was not
read again by the hand-off run. The fakeram cell in it is empty. The
netlists were written from the databases that the sign-off runs read and
were not compared with the sign-off runs' own netlists. The models
were compared at ideal input slew and a 10 fF load only, in func, and the
shift mode has SDC but no model. The scan chain order is not a view of
its own, since it follows from the routed netlist.

6. Release 1.1
==============

Sections 1 to 5 give the views of release 1.0. Release 1.1 changed the
top's outline and repeaters and the partition's views, and its clean
build wrote the views again in the same way.

The first clean build of the release 1.1 layout (commit c4c1b97) failed
the model comparison at SS on three ports:

.. code-block:: text

   DIFFERS eq_keep[0],setup: top 96.84 ps, model 91.03 ps, difference -5.81 ps
   DIFFERS eq_keep[1],setup: top 58.44 ps, model 52.63 ps, difference -5.81 ps
   DIFFERS eq_valid,setup: top -58.68 ps, model -64.49 ps, difference -5.81 ps
   COMPARE FAIL SS: 3 unexplained differences beyond 2.0 ps or 1.0%

The worst path from eq_valid runs through the full adder of the ingress
count (FAx1) and takes its arc from the adder's own output CON to SN,
which the kit's Liberty gives. The router's timer follows that arc. The
model writer does not, and neither does the sign-off timer, which reads
no arc from an output pin. Without the arc the worst path is the one to
u_ingress.write_ptr, 5.81 ps shorter, which is the model's figure. The
model therefore follows the signed-off timing, and the routed top is now
timed without that arc for the comparison and for the check of the
resolved constraints (commit 1e77c2c). Run on the same build, every
check then passed:

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs keep their slack, outputs lose at most 54.3 ps (limit 54.6 ps)
   COMPARE PASS TT: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.tt.sdc: inputs keep their slack, outputs lose at most 36.2 ps (limit 39.2 ps)
   COMPARE PASS FF: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ff.sdc: inputs keep their slack, outputs lose at most 28.0 ps (limit 30.3 ps)

The flow's own timing of the top keeps the arc, which makes it the more
pessimistic on paths through a full adder. The sign-off summary gives the
views of release 1.1's own clean build. Leaving the arc out of the
reference let the models ask for less input setup than the kit's arcs
give, and release 2.2 times the routed top with the arc again and
carries it in the models (section 10).

7. After release 1.1
====================

Several changes since release 1.1 reach the views. The top's route and
eco stages now extract as sign-off does (run record Ruston-SLC flow and
sign-off extraction), so the flow no longer reads the partitions' clock
pins 10 to 15 ps early, as section 1 gives for the layouts of that time.
The top's M9 straps stand at a 10 um pitch from the die's centre, which
moves the supply pins of the abstract, and both levels hold decap cells
in their GDS. The eco stage chooses the cell in front of each partition
pin on the routed clock and delays five groups of the register core's
access captures, which moves the clock insertion delays that the models
carry. The views of release 1.2 are written again, in the same way, by
its clean build.

8. Release 1.3
==============

The views of release 1.3 are written by ``make eco-handoff`` from the
ECO'd design: the top's database of release 1.2, the ECO'd partition's
database, views and GDS, and the parasitics of both ECO sign-off runs.
Against release 1.2's views from its own clean build, the files below
changed, and the others are equal byte for byte.

==========================  =====================================================
File                        Change
==========================  =====================================================
slc_line.v, slc_line.pg.v   the partition netlist with the ECO's 11 cells
ruston_slc.v,               the same partition module inside the top's netlist
ruston_slc.pg.v
slc_line.spef               parasitics of the ECO'd partition
ruston_slc.spef             the same size, written from the ECO run's extraction
ruston_slc_{ss,tt,ff}.lib   written again on the ECO'd partition's views, and
                            compared with the routed top at every corner
ruston_slc.gds              the ECO'd partition's cell merged in
README.txt                  the new database hashes
==========================  =====================================================

The abstract (ruston_slc.lef) and all six SDC files are unchanged, since
no port and no budget changed. The checks passed at SS, TT and FF, as
before:

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS TT: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS FF: 862 figures within 2.0 ps or 1.0%, 2 explained

9. Release 2.0
==============

Release 2.0 rebuilds the die from the RTL, so every view is written
again from the new final databases. The views were written by ``make
handoff`` on the development build of commit efc59f2, whose final
databases are the ones that its whole sign-off runs of all four
configurations read, and the clean build of the release writes them in
the same way. The changes since release 1.3 are given below.

==========================  ===================================================
File                        Change
==========================  ===================================================
slc_line.v, slc_line.pg.v   the partition rebuilt with pilot-only tracking in
                            its RTL, in place of the ECO's eleven cells
ruston_slc.v,               the top rebuilt, with the new clock tree and the
ruston_slc.pg.v             eco stage's cells
ruston_slc.gds              the new layout of both levels, same outline
ruston_slc.lef              written from the new top, same outline, 433 signal
                            pins on their edges
ruston_slc_{ss,tt,ff}.lib   written from the layout built to 1.1 GHz; a model
                            has no period, so one set serves both grades
slc_line.spef,              the new layouts' sign-off extraction
ruston_slc.spef
ruston_slc.MODE.CORNER.sdc  the 1.0 GHz grade, budgets written as shares of
                            the period and resolved to numbers, with the
                            150 ps data and 60 ps clock-path slew limits
ruston_slc_1100.MODE.       new: the same six files for the 1.1 GHz grade
CORNER.sdc                  (clk_core 0.909 ns, clk_cfg 1.818 ns)
README.txt                  the new database hashes and the grade of each
                            constraints file
==========================  ===================================================

The models were compared with the routed top under each grade's
functional constraints at SS, TT and FF, and all twelve constraint files
were checked against the budgets that they resolve. The lines below are
from that build. The TT files pass within the check's reading tolerance
of 0.05 ps, since their outputs lose 46.3 ps against a spread of 46.2 ps
at the reference register, both rounded to 0.1 ps.

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS with ruston_slc_1100.func.ss.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS TT with ruston_slc_1100.func.tt.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS FF with ruston_slc_1100.func.ff.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc_1100.func.ss.sdc: inputs keep their slack, outputs lose at most 58.0 ps (limit 61.7 ps)
   SDC PASS build/handoff/ruston_slc_1100.func.tt.sdc: inputs keep their slack, outputs lose at most 46.3 ps (limit 46.2 ps)
   SDC PASS build/handoff/ruston_slc_1100.func.ff.sdc: inputs keep their slack, outputs lose at most 32.7 ps (limit 36.4 ps)

The 1.0 GHz files gave the same COMPARE and SDC lines, and the shift
files the same SDC lines as the functional ones. The constraints check
now has a failing case of its own, a port table with one input timed
5 ps worse (commit b6e7a54), which it fails on axi_araddr[2]. The views
were not compared byte for byte with release 1.3's, whose build is no
longer kept.

10. Release 2.2
===============

Release 2.2 lays out both levels again, so every view is written again
from the new final databases, by ``make handoff`` on the clean build of
commit 832a3d5 with the hand-off scripts of commit 60866cd. Three changes
reach the checks.

* The routed top is timed with every arc of the kit, the adders' arc
  from CON to SN included. Each top model session times every port with
  and without that arc and adds the difference to the model's arc of
  that port, clock and edge, rounded outwards to 0.01 ps. In this build
  it added +6.02 ps (SS), +3.77 ps (TT) and +3.34 ps (FF) to the setup
  of eq_valid, eq_keep[0] and eq_keep[1] against a falling input.
* A path that only a maximum delay bounds, as a reset port's in the shift
  mode where the case analysis stops it at the port gate's input, gives
  its required time negated as its setup figure.
* An output's figure is its latest and earliest arrival over the paths
  from every start point, not the arrival of its worst-slack path. The
  make signoff of this build had failed the comparison on rpt_valid (top
  665.80 ps, model 677.15 ps at SS): the worst slack came from the port
  gate's register, the latest arrival from the valid register.

Every check then passed.

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS with ruston_slc.func.ss.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS TT with ruston_slc.func.tt.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS FF with ruston_slc.func.ff.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs within 0.0005 ps, outputs lose at most 58.4952 ps (spread 58.713 ps, tolerance 0.003 ps)
   SCANDEF PASS ruston_slc: 9 chains, 18638 flops in the netlist's order and the shift test's lengths
   SCANDEF PASS slc_line: 4 chains, 1970 flops in the netlist's order and the shift test's lengths

The 1.1 GHz files gave the same COMPARE lines, and all twelve constraint
files passed the SDC check. The planted cases failed as before: the
model with a shifted arc on eq_data[95] and the port table with
axi_araddr[2] timed 5 ps worse.

11. Release 2.3
===============

Release 2.3 lays out both levels again, so every view is written again
by ``make signoff`` on the clean build of commit 0684029, from the new
final databases and with the hand-off scripts of release 2.2. Every
check passed, and the planted cases failed as before.

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS with ruston_slc.func.ss.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS TT with ruston_slc.func.tt.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   COMPARE PASS FF with ruston_slc.func.ff.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs within 0.0005 ps, outputs lose at most 54.0238 ps (spread 57.041 ps, tolerance 0.003 ps)
   SCANDEF PASS ruston_slc: 9 chains, 18638 flops in the netlist's order and the shift test's lengths
   SCANDEF PASS slc_line: 4 chains, 1970 flops in the netlist's order and the shift test's lengths

The 1.1 GHz files gave the same COMPARE lines, and all twelve constraint
files passed the SDC check.
