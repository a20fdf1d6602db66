.. ===========================================================================
.. handoff_views.rst: first build of the hand-off views
.. ===========================================================================

===========================
Hand-off views, first run
===========================

1. Run
======

``make handoff THREADS=4 -j3`` wrote every view from the final databases
in the build at the time. The top's database (ruston_slc.odb, sha256
``ec3fef51``) is the one whose DEF the last whole sign-off run of the top
read, and the partition's is ``602c25ba``. The run took 11 s, in 16 layout
sessions of 1 to 4 s each. A second call found every view up to date and
took 0.7 s. The layout stages were not rerun, because ``make handoff``
reads the final databases and does not make them.

The abstract check, the model comparison at each corner and the check of
the resolved constraints at each corner passed, after each check had
failed on its planted case.

.. code-block:: text

   LEF PASS build/handoff/ruston_slc.lef: 433 signal pins on their edges, VDD and VSS on M9, M1 to M8 blocked
   COMPARE PASS SS: 862 figures within 2.0 ps or 1.0%, 2 explained
   SDC PASS build/handoff/ruston_slc.func.ss.sdc: inputs keep their slack, outputs lose at most 52.1 ps (limit 52.1 ps)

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
eq\_    SS      163.1 / 163.1   249.6 / 249.6   630.5 / 629.8   538.0 / 538.1
dec\_   SS      -47.7 / -47.7   288.2 / 288.2   649.4 / 648.7   478.0 / 478.1
rpt\_   SS      28.0 / 28.0     238.6 / 238.6   666.5 / 665.7   481.3 / 481.4
axi\_   SS      38.5 / 38.5     334.8 / 334.8   762.7 / 761.9   519.8 / 519.9
scan\_  SS      -33.8 / -33.8   266.6 / 266.6   844.3 / 843.3   579.0 / 579.1
eq\_    TT      77.4 / 77.4     215.8 / 215.8   457.9 / 457.4   393.9 / 394.1
dec\_   TT      -41.1 / -41.1   222.9 / 222.9   463.9 / 463.4   349.1 / 349.1
rpt\_   TT      8.8 / 8.8       188.5 / 188.5   482.2 / 481.6   352.9 / 353.0
axi\_   TT      -0.3 / -0.3     264.9 / 264.9   548.7 / 548.5   380.0 / 380.1
scan\_  TT      -30.8 / -30.8   220.0 / 220.0   613.1 / 612.7   436.1 / 436.2
eq\_    FF      36.4 / 36.4     193.9 / 193.9   359.6 / 359.2   311.2 / 311.4
dec\_   FF      -32.0 / -32.0   186.3 / 186.3   359.9 / 359.4   275.0 / 275.2
rpt\_   FF      5.3 / 5.3       167.5 / 167.5   378.2 / 377.8   279.3 / 279.5
axi\_   FF      -15.9 / -15.9   222.1 / 222.1   425.8 / 425.5   298.3 / 298.5
scan\_  FF      -26.5 / -26.5   192.2 / 192.2   479.6 / 479.2   353.3 / 353.3
======  ======  ==============  ==============  ==============  ==============

Port by port, setup and hold agree within 0.01 ps. The model's latest
clock-to-output is up to 1.0 ps later than the top's (scan_out[8] at SS)
and its earliest up to 0.5 ps earlier, which is the interpolation of the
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
rst_core_n  SS      -83.4     244.7        -328.1
rst_cfg_n   SS      -317.3    54.9         -372.1
rst_core_n  TT      -88.7     162.2        -250.9
rst_cfg_n   TT      -245.7    35.4         -281.1
rst_core_n  FF      -84.3     121.4        -205.7
rst_cfg_n   FF      -201.3    26.0         -227.3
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
clk_core   SS      u_ingress.tone_data[204]                333.45    382.57
clk_cfg    SS      u_axi_slave.axi_rdata[16]               380.63    432.69
clk_core   TT      u_rpt_merge.pack_error[4][42]           211.64    242.06
clk_cfg    TT      u_axi_slave.axi_rdata[16]               232.41    263.45
clk_core   FF      u_rpt_merge.pack_error[0][34]           255.73    293.68
clk_cfg    FF      u_axi_slave.axi_rdata[16]               287.64    326.54
=========  ======  ======================================  ========  ========

Timed with the resolved files, every input keeps its slack exactly. An
output loses at most its reference register's spread between early and
late arrival (52.1 ps at SS, 38.9 ps at TT, 31.0 ps at FF), the full
spread at axi_rdata[16], whose own register is the reference. The plain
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

The comparison read a copy of the SS model in which the case
``model_arc_shift.sed`` raised one value of the setup table of
eq_data[95]:

.. code-block:: text

   DIFFERS eq_data[95],setup: top 4.78 ps, model 70.00 ps, difference +65.22 ps
   COMPARE FAIL SS: 1 unexplained differences beyond 2.0 ps or 1.0%

5. Not checked
==============

The GDS is a copy of the merged stream of the layout flow and was not
read again, apart from a count that found the 8 partitions and the 96
fakeram references, whose cell is empty. The netlists and the SPEF files
were written from the same databases and were not compared with the
sign-off run's, whose extraction also sets cut resistances. The models
were compared at ideal input slew and a 10 fF load only, in func, and the
shift mode has SDC but no model. The scan chain order is not yet among
the views.
