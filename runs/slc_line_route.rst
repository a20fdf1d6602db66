.. ===========================================================================
.. slc_line_route.rst: partition clock tree, routing and sign-off runs
.. ===========================================================================

====================================
slc_line clock tree and routing
====================================

1. Flow
=======

Both runs start from the placed database of the third placement run and
go through the stages cts, route, eco and finish. The tree is built
below the 20 stage clock gates and the 12 macro clock gates with M5 wire
values, and each macro hangs alone on its gate in its stripe. After the
tree the constraints are read again, so that the port budgets count from
the mean register arrival. Setup and hold are then repaired with the
slow and fast corners loaded together and a hold margin of 10 ps. The
layout constraints leave scan_en free, so the shift paths into the scan
inputs are padded too. Signals are routed on M2 to M6. The eco stage
extracts the routes and repairs only when setup is below 0 or hold below
10 ps. The views are written afterwards, one corner to a session, from
the functional constraints without set_driving_cell.

2. Run 1: slew aim of 60 ps
===========================

The tree was built with -max_slew 60, the sign-off limit on clock pins.
The first setup repair after the tree started from -408 ps, because
scan_en now reaches 1,967 scan enable pins on the 500 ps scan budget, and
ended at +26.7 ps with 348 hold buffers. Global routing ended with no
overflow after four extra rounds. Detailed routing ended with no
violation. Hold at the fast corner read 9.8 ps once extracted, so the eco
stage repaired it to 13.1 ps.

The sign-off command passed every layout, timing and deck item on this
layout. The project's own reading of the slew at every pin of the clock
network, on extracted routes with the slow corner loaded, found 57 clock
pins over 60 ps::

    clock_network_pins       2140
    worst_slew               62.4 ps at u_out.decision_spare[0][7]$_DFFE_PP_/CLK
    over_limit               57 over 60.0 ps

The builder aims at the limit on estimated wires (59.8 ps), and
extraction adds about 3 ps on the longest leaf nets. Sign-off reads slew
at the typical corner (42.7 ps), so it passed, but the tree is required
to meet the limit at the slow corner as well.

3. Run 2: slew aim of 52 ps
===========================

The aim was lowered to 52 ps. The tree took 186 buffers instead of 161
and its slow-corner latency stayed at about 190 to 211 ps. The worst
clock pin is now the input of the first buffer behind the p4 stage gate,
which an ICGx1 drives. Setup read -15.7 ps on the first global route and
+14.7 ps after repair. Extracted hold at the fast corner was 10.7 ps, so
the eco stage changed nothing. The eco stage now stops when a clock pin
is over the limit. Run with a limit of 50 ps, it stopped on 100 pins.

The figures of both runs are given below, on extracted routes unless
marked.

===========================================  ============  ============
Figure                                       Run 1         Run 2
===========================================  ============  ============
Clock buffers                                161           186
Latency at SS, estimate (ps)                 192 to 212    189 to 211
Clock slew at SS, worst pin (ps)             62.4          56.1
Clock slew at TT and FF, worst pin (ps)      ..            45.0, 42.6
Hold buffers, tree and global route stages   348 + 251     345 + 151
Overflow after global route                  0             0
Router violations                            0             0
Setup at SS, flow (ps)                       +29.6         +29.0
Hold at FF, flow (ps)                        +13.1         +10.7
Setup at SS, sign-off (ps)                   +36.8         +37.2
Hold at FF, sign-off (ps)                    +12.9         +10.8
Cells, taps and fill excluded                24,463        24,182
Cell area, taps excluded (um2)               3,207.5       3,189.8
SLVT share of cells                          19.5%         14.0%
Logic-area utilization after fill            60.1%         59.7%
Sign-off utilisation_pct                     84.3%         84.2%
===========================================  ============  ============

4. Sign-off
===========

The whole sign-off run on run 2 ended with 26 checks passed, coverage
and mutants open under their pending rows, and record failing only on
its own stale pending row. Once the figures were recorded and the row
removed, the next whole run gave SIGNOFF OPEN with 27 checks passed and
the same two open. The DRC deck samples 36 of the die's 156 windows, so
it was run again with a second draw (seed 2), which was also clean. The
closing lines of the first run were::

    PASS  drc          3 of 3 items passed, 404 s
    PASS  ir           2 of 2 items passed, 486 s
    OPEN  coverage     2 of 3 items passed, 324 s
            fail branches: 89.372 % (at least 90), 185 of 207 covered
    OPEN  mutants      0 of 1 items passed, 288 s
            error run: with no mutant on, run test=workload of ruston_slc_tb
            does not pass on the RTL as Yosys reads it
    SIGNOFF FAIL slc_line (not signed off): 26 passed; failed: record;
            open: coverage, mutants

The timing figures are given below for each mode and corner. No
endpoint fails, so every TNS is 0.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +37.2       +31.3
func    TT      +199.1      +17.3
func    FF      +244.4      +10.8
shift   SS      +7,469.5    +31.3
shift   TT      +7,626.9    +17.3
shift   FF      +7,703.6    +10.8
======  ======  ==========  ==========

The other figures of the run are given below.

===================================  ==================================
Figure                               Value
===================================  ==================================
Clock latency at SS                  186 ps
Clock skew                           24.5 ps
Port register skew                   11.2 ps
Clock-pin slew at TT                 36.9 ps (limit 60)
Power at TT, workload                10.65 mW, of which macros 8.06,
                                     clock 0.62, leakage 1.59
Static IR drop                       0.21% (1.44 mV, limit 0.5%)
DRC markers judged                   0 (12,449 in rules that stock
                                     blocks break)
Router violations, opens, shorts     0
Signal wire                          207,670 um, 263,616 vias
utilisation_pct                      84.2%
Branch coverage                      89.4% (limit 90%)
===================================  ==================================

The mutant run fails before any mutant is planted: the workload reads
four error-history words (0x25114, 0x311cc, 0x31348, 0x31450) as 0 when
the RTL is read by Yosys, while the same testbench passes on the RTL in
Verilator and on the routed netlist. That is a matter of the RTL or its
reading, not of the layout, and stays listed as pending.

5. Checks seen to fail
======================

Each check that the stages add was run once on a bad input, with the
results below. Run 2 was also built a second time from the clock tree
on, at the same eight threads, and gave the same final DEF and the same
fast-corner model byte for byte.

=====================================  =====================================
Case                                   Result
=====================================  =====================================
eco stage with a clock slew limit of   stops: 100 clock pins over 50 ps
50 ps
abstract pin check asked for clk_cfg,  stops: the abstract has no pin
which the partition does not have      clk_cfg
=====================================  =====================================

6. Not checked
==============

The fakeram has no layout in the kit, so the GDS holds an empty cell for
it, and the decks take it as a black box with its LEF pins. Its timing
view is typical only and is derated by 10%, so every path through a
macro is an estimate, and so are its power and the IR drop that follows.
The views keep the constraints' derates, so the top derates the
partition's arcs a second time. The eco stage times the layout with the
slow and fast corners in one session. Flat timing across the hierarchy
is recorded in section 7, on the routed top.

7. Flat timing with the routed top
==================================

``make own-flat-timing`` links the sign-off netlists of the top (route run
5) and of this partition (run 2), and reads each of the eight copies' own
extraction under its path. At SS it passes with +24.5 ps of setup, which
is 7.2 ps below the top's sign-off run on the partition views (+31.7 ps).
The check also writes the worst setup paths of four groups to its report
folder (``SS_setup_into_partition.rpt``, ``SS_setup_out_of_partition.rpt``,
``SS_setup_inside_partition.rpt`` and ``SS_setup_top_only.rpt``). The
table below sets the worst path of each group against the sign-off runs
of the top and of the partition.

================  ======  =========  ===============================================
Group             Flat    Sign-off   Worst path (flat)
                  (ps)    (ps)
================  ======  =========  ===============================================
Into partition    +163.9  +165.9     u_ingress.tone_data[313] to
                                     u_line6/u_in.entry_data[0][43]
Out of partition  +102.4  +96.9      u_line4/u_out.report_valid to
                                     u_rpt_merge.pack_tone[4][8]
Inside partition  +36.8   +37.3      u_line6/u_error.e_i[7] to
                                     u_line6/u_update.ep_ii[19]
Top only          +24.5   +31.7      rpt_ready to u_rpt_merge.rpt_data[51]
================  ======  =========  ===============================================

The sign-off figures are the top's run for the first, second and last
groups, which end at or start from the same partition pins, and the
partition's own run for the same path inside it. The first three groups
agree within 5.5 ps. The top's own paths from its input ports differ by
more, and the worst of them, in both runs, go from rpt_ready through the
report merge to its output registers.

On these paths the launch differs. The port budgets count from the clock pin whose arrival is nearest the mean
arrival of every register, as the constraints ask. On the views only the
top's own registers count, and flat the registers of all eight copies count
too, so the reference moves into a partition and arrives 6.7 ps later.
Every path from an input port of the top loses that time. The report lines
for rpt_data[56], the worst endpoint of the sign-off run, show it.

.. code-block:: text

   flat, SS_setup.rpt
     14.54    0.37  438.28 ^ u_line0/u_update.gain_i[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                  550.00  988.28 v input external delay
     45.09    3.71 1383.68 ^ u_rpt_merge.rpt_data[56]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           24.64   slack (MET)

   top sign-off run, timing/func/SS/setup.rpt
     0.0383    0.0028    0.4316 ^ u_ingress.hold_tone[1][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
               0.5500    0.9816 v input external delay
     0.0452    0.0037    1.3837 ^ u_rpt_merge.rpt_data[56]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0317   slack (MET)

Of the 7.0 ps lost on rpt_data[56], 6.7 ps is the later reference. The
flat worst endpoint, rpt_data[51], loses 12.7 ps against +37.2 ps in the
sign-off run, because the flat check's timer also gives the OA331 gate
_15053_ 72.4 ps where the sign-off timer gives 66.8 ps (arc and wire
together) on the same extraction. The flat figure counts every register
of the block in the mean, so it is the closer measure of the port budgets
as the chip sees them, and it passes. Paths to output ports count from
the same reference and should gain the time, which was not compared.
