.. ===========================================================================
.. handoff_views.rst: hand-off views of the clean build
.. ===========================================================================

===========================
Hand-off views
===========================

1. Run
======

The clean build of commit 142084c ran ``make handoff`` as part of ``make
signoff``, after the whole sign-off runs of both levels, and it took 17 s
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
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs keep their slack, outputs lose at most 44.7 ps (limit 49.0 ps)
   SDC PASS build/handoff/ruston_slc.func.tt.sdc: inputs keep their slack, outputs lose at most 34.3 ps (limit 35.9 ps)
   SDC PASS build/handoff/ruston_slc.func.ff.sdc: inputs keep their slack, outputs lose at most 27.0 ps (limit 28.0 ps)

The shift-mode files gave the same SDC lines as the functional ones at
each corner.

2. Model against the routed top
===============================

For each port the routed top was timed with its extracted parasitics and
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
eq\_    SS      147.7 / 147.7   220.7 / 220.7   561.1 / 560.4   475.1 / 475.2
dec\_   SS      37.4 / 37.4     209.2 / 209.2   589.1 / 588.3   440.1 / 440.2
rpt\_   SS      35.0 / 35.0     225.2 / 225.2   615.2 / 614.5   446.9 / 447.0
axi\_   SS      77.8 / 77.8     328.8 / 328.8   832.6 / 831.8   531.7 / 531.8
scan\_  SS      -34.8 / -34.8   240.2 / 240.2   845.2 / 844.2   540.6 / 540.8
eq\_    TT      79.1 / 79.1     186.0 / 186.0   404.5 / 403.9   345.9 / 346.0
dec\_   TT      13.7 / 13.7     170.4 / 170.4   424.3 / 423.7   324.1 / 324.2
rpt\_   TT      23.7 / 23.7     180.0 / 180.0   443.5 / 443.0   328.3 / 328.4
axi\_   TT      34.1 / 34.1     257.3 / 257.3   595.7 / 595.4   382.6 / 382.9
scan\_  TT      -27.2 / -27.2   189.4 / 189.4   604.7 / 604.3   402.5 / 402.6
eq\_    FF      43.9 / 43.9     162.8 / 162.8   316.0 / 315.6   272.5 / 272.6
dec\_   FF      3.8 / 3.8       147.8 / 147.8   332.6 / 332.2   258.6 / 258.7
rpt\_   FF      21.7 / 21.7     155.7 / 155.7   346.9 / 346.5   258.6 / 258.6
axi\_   FF      14.2 / 14.2     210.2 / 210.2   457.5 / 457.3   295.7 / 295.9
scan\_  FF      -21.2 / -21.2   162.2 / 162.2   467.2 / 466.8   323.9 / 323.9
======  ======  ==============  ==============  ==============  ==============

Port by port, setup and hold agree within 0.01 ps. The model's latest
clock-to-output is up to 1.0 ps later than the top's (rpt_data[6] at SS)
and its earliest up to 0.45 ps earlier (rpt_data[35] at SS), which is the interpolation of the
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
rst_core_n  SS      -117.7    174.0        -291.6
rst_cfg_n   SS      -312.1    58.4         -370.5
rst_core_n  TT      -97.6     119.8        -217.4
rst_cfg_n   TT      -236.8    38.5         -275.3
rst_core_n  FF      -85.5     90.1         -175.6
rst_cfg_n   FF      -189.7    29.2         -218.8
==========  ======  ========  ===========  ============

The comparison lists these two as explained, with that reason. The bound
itself stays in the delivered SDC, and the integration notes say so.

3. Resolved port budgets
========================

The constraints place every port budget against the clock arrival at a
reference register, the one nearest the mean of its clock's registers.
The session reads them after the parasitics, since a first try that read
them before chose u_dec_merge.dec_data[0] for clk_core instead of the
register that the parasitics give. The script finds the same registers
itself and stops when they differ from the ones the constraints chose.

=========  ======  ======================================  ========  ========
Clock      Corner  Reference register                      Early     Late
=========  ======  ======================================  ========  ========
clk_core   SS      u_ingress.tone_data[127]                287.84    332.99
clk_cfg    SS      u_axi_slave.req_wdata[22]               371.65    420.63
clk_core   TT      u_rpt_merge.rpt_data[38]                219.60    253.94
clk_cfg    TT      u_axi_slave.req_wdata[22]               276.42    312.36
clk_core   FF      u_rpt_merge.rpt_tone[4]                 182.07    209.07
clk_cfg    FF      u_axi_slave.req_wdata[22]               219.85    247.88
=========  ======  ======================================  ========  ========

Timed with the resolved files, every input keeps its slack exactly. An
output loses at most its reference register's spread between early and
late arrival (44.7 ps at SS, 34.3 ps at TT, 27.0 ps at FF). At TT and FF
that is the full spread of the clk_core reference, at rpt_data[38] and
rpt_tone[4], whose own registers are the references. The check's limit
is the larger spread of the two references at each corner, that of
clk_cfg. The plain
numbers get no clock reconvergence credit, so the delivered SDC is
pessimistic on outputs by that much and never optimistic.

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

   DIFFERS eq_data[95],setup: top -41.87 ps, model 70.00 ps, difference +111.87 ps
   COMPARE FAIL SS: 1 unexplained differences beyond 2.0 ps or 1.0%

5. Not checked
==============

The GDS is a copy of the merged stream of the layout flow and was not
read again by the hand-off run. The fakeram cell in it is empty. The netlists and the SPEF files
were written from the same databases and were not compared with the
sign-off run's, whose extraction also sets cut resistances. The models
were compared at ideal input slew and a 10 fF load only, in func, and the
shift mode has SDC but no model. The scan chain order is not a view of
its own, since it follows from the routed netlist.
