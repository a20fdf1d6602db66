.. ===========================================================================
.. ir_ss.rst: static IR drop with the power taken at SS
.. ===========================================================================

==========================================
Ruston-SLC static IR drop at the SS corner
==========================================

1. Question
===========

The 2% static IR limit of each rail is shared between the levels, 0.5% to
the partition and 1.5% to the top, since their drops add. Sign-off's ir
check judges each share at its power corner, which is TT (0.70 V, 25 C)
in every configuration. This record gives the drop of the same layouts
with the power taken at SS (0.63 V, 100 C), and the sum of both levels
against the 2% total, at both grades.

2. Method
=========

``make ir-ss`` writes a copy of each level's sign-off configuration under
build/ir_ss/config with ``corner = "SS"`` in its [power] table
(scripts/ir_ss.py), and runs the sign-off command's power and ir checks
alone on each copy (``--only power,ir``, 4 cores), each into a folder of
its own under build/ir_ss. The power check then extracts the layout at SS,
runs the workload on the final netlist, and takes each cell's power from
the SS Liberty at the grade's clock. The ir check gives the drop in
percent of the corner's supply, so at SS of 0.63 V.

The partition runs first. The ir check run without the levels check gives
the partitions no power (run record Ruston-SLC top level: static IR drop,
section 5), so the top's copy sets ``macro_mw.slc_line`` to the
partition's power at SS, which each of the eight copies then draws. The summary reads the drops from the reports of
these runs and of the whole sign-off runs at TT, and fails unless each
run's power was taken at its corner and both runs of a level read the same
routed DEF (partition a036adcae8d4, top 73ef0dbb4af3).

3. Results
==========

Both levels stay within their shares at SS, and the sum of the worst
rails is 1.632% at 1.1 GHz against the 2% total. The table below gives
each level's power and worst drop of VDD and VSS at both corners. The TT
figures are those of the whole sign-off runs of the same DEFs.

==================  ========  ==================  ==================  ==================  ======
Level               Grade     Power, TT / SS      VDD, TT / SS        VSS, TT / SS        Share
==================  ========  ==================  ==================  ==================  ======
slc_line            1.1 GHz   11.737 / 11.749 mW  0.2323 / 0.2333%    0.2159 / 0.2146%    0.5%
ruston_slc          1.1 GHz   101.77 / 100.62 mW  1.1196 / 1.3835%    1.1471 / 1.4176%    1.5%
Sum of both levels  1.1 GHz   ..                  1.3519 / 1.6168%    1.3630 / 1.6322%    2.0%
slc_line            1.0 GHz   10.822 / 10.882 mW  0.2116 / 0.2130%    0.1966 / 0.1957%    0.5%
ruston_slc          1.0 GHz   93.75 / 93.13 mW    1.0324 / 1.2814%    1.0577 / 1.3130%    1.5%
Sum of both levels  1.0 GHz   ..                  1.2440 / 1.4944%    1.2543 / 1.5087%    2.0%
==================  ========  ==================  ==================  ==================  ======

The ir check's items of the 1.1 GHz runs at SS are given below.

::

    slc_line_1100_ss    drop/VDD: 0.23333 % (at most 0.5), 1.47 mV at clkbuf_leaf_14_clk_core (203.688, 43.47)
                        drop/VSS: 0.2146 % (at most 0.5), 1.35 mV at clkbuf_leaf_14_clk_core (203.688, 43.74)
    ruston_slc_1100_ss  drop/VDD: 1.3835 % (at most 1.5), 8.72 mV at u_line4 (399.456, 27.897)
                        drop/VSS: 1.4176 % (at most 1.5), 8.93 mV at u_line3 (133.824, 226.323)

The worst points are the same at both corners. In the partition it lies
under a clock leaf buffer, whose own current sets the drop. That current
follows the supply (the partition's clock power falls from 0.687 to
0.550 mW at 1.1 GHz), so the drop falls from 1.63 to 1.47 mV and stays at
0.23% of the lower supply. The leakage rises from 1.64 to 2.18 mW at
100 C, which keeps the partition's total power level.

At the top the worst points are the partitions' supply pins, and the
eight partitions draw 92 to 93% of the top's power. Their power is nearly
the same at SS, so their current rises by 0.70/0.63, and the drop in
percent of the lower supply by the square of that ratio, 1.235. The top's
drop rose by 1.236 at 1.1 GHz (1.1471 to 1.4176% on VSS) and by 1.241 at
1.0 GHz, where the partition's power rises by 0.6% at SS. This leaves the
top at SS 0.08 point below its 1.5% share at 1.1 GHz.

``make ir-ss`` took 1,037 s for the 1.1 GHz grade, and
``make ir-ss IR_SS_GRADES=1000`` took 973 s for the 1.0 GHz grade, at 4 cores, while both
top-level sign-off runs and a CI run shared the machine. Each level's run
took about 8 to 9 minutes, most of it in the power check, which builds and
runs the workload on the final netlist. The first call stopped at the
summary, because the top's whole sign-off run at TT had not yet written
its report. Its SS runs had finished, so the summary of both grades in
build/ir_ss/summary.txt was written afterwards by the target's last step
alone, ``scripts/ir_ss.py summary build/ir_ss build/signoff 1000 1100``.

4. Not checked
==============

The ir check takes the kit's layer and cut resistances at every corner,
so the wires are not made more resistive at 100 C, and the SS figures
leave that out. Each fakeram instance keeps the configuration's 0.55 mW
(0.5 mW at 1.0 GHz) at SS, since its model is typical only. The enabled
macro pair of the project's own IR check was not repeated at SS, as that
check reads the TT power tables at a fixed 0.70 V. The FF corner was not
run. The top's runs at TT give each partition its own run's power through
the levels check, and the runs at SS through ``macro_mw.slc_line``. The
levels check of both TT runs of the top failed, because the partitions'
runs fail their record check, but the reports show 8 x 11.737 mW of macro
power at TT and 8 x 11.749 mW at SS (1.1 GHz), so the partitions' power
reached the ir check at both corners.
