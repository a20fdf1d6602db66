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

``make own-flat-timing`` links the sign-off netlists of the top and of
this partition, and reads each of the eight copies' own extraction under
its path. The figures below come from the clean build of commit d62be03,
whose whole sign-off runs read the same layouts. Its first run, on top
route run 5 and partition run 2, read +24.5 ps of setup flat at SS
against +31.7 ps on the views. The check passed at both corners.

.. code-block:: text

   FLAT PASS SS setup flat +0.0489 ns, top on views +0.0664 ns, partition alone +0.0492 ns, 8 copies
   FLAT PASS SS hold  flat +0.0332 ns, top on views +0.0332 ns, partition alone +0.0344 ns, 8 copies
   FLAT PASS FF setup flat +0.2132 ns, top on views +0.2122 ns, partition alone +0.2260 ns, 8 copies
   FLAT PASS FF hold  flat +0.0104 ns, top on views +0.0104 ns, partition alone +0.0109 ns, 8 copies

The check also writes the worst setup paths of four groups to its report
folder (``SS_setup_into_partition.rpt``, ``SS_setup_out_of_partition.rpt``,
``SS_setup_inside_partition.rpt`` and ``SS_setup_top_only.rpt``). The
table below sets the worst path of each group at SS against the sign-off
run that times the same path, the top's on the views for the first,
second and last groups and the partition's own for the third.

================  ======  =========  ===============================================
Group             Flat    Sign-off   Worst path (flat)
                  (ps)    (ps)
================  ======  =========  ===============================================
Into partition    +139.0  +136.6     u_rpt_merge.line_ready[0] to
                                     u_line0/u_out.report_count[1]
Out of partition  +67.9   +104.1     u_line2/u_out.decision_head[8] to
                                     scan_out[2]
Inside partition  +48.9   +49.2      u_line6/u_update.ep_qi[0] to
                                     u_line6/u_update.gain_new_q[11]
Top only          +59.4   +66.4      dec_ready to u_dec_merge.dec_data[24]
================  ======  =========  ===============================================

The worst flat setup path now lies inside a partition, and it reads
0.3 ps below the partition's own run on the same path. The top's worst
path on the views, dec_ready to dec_data[24] at +66.4 ps, is also the
worst top-only path flat, at +59.4 ps. The port budgets count from the
clock pin whose arrival is nearest the mean arrival of every register,
as the constraints ask. On the views only the top's own registers count,
and the reference is u_rpt_merge.pack_error[3][28] at 381.7 ps. Flat,
the registers of all eight copies count too, so the reference moves to
u_line6/u_gain.g_i[0] at 388.6 ps. The data path from dec_ready takes
264.8 ps flat and 264.7 ps on the views, so the later reference accounts for 6.9 ps of
the 7.0 ps lost. The report lines show it.

.. code-block:: text

   flat, SS_setup_top_only.rpt
          22.35    1.20  388.61 ^ u_line6/u_gain.g_i[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 550.00  938.61 v input external delay
          12.59    0.05 1203.37 ^ u_dec_merge.dec_data[24]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                          59.36   slack (MET)

   top sign-off run, timing/func/SS/setup.rpt
                    0.0422    0.0063    0.3817 ^ u_rpt_merge.pack_error[3][28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5500    0.9317 v input external delay
                    0.0126    0.0001    1.1964 ^ u_dec_merge.dec_data[24]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                                        0.0664   slack (MET)

The path into the partition reads 2.4 ps better flat than on the views,
where it ends at the pin u_line0/rpt_ready. The path out of the
partition to scan_out[2] reads 36.2 ps worse flat than the top's run on
the views gives for that port. Flat, the launch register's clock arrives
at 393.1 ps and the signal leaves the partition through u_line2/output3622
at 526.0 ps, 317.6 ps after the partition's clock pin. The view's
clock-to-output arc and the top's path report for that port were not
compared, so the cause of the 36.2 ps is not known. The port keeps
+67.9 ps flat. Release 1.1 compared them (run record Ruston-SLC partition
views against flat timing, section 1): the arc agrees with the flat path
within 0.3 ps, the top's run on the views reads +73.6 ps for this port,
and the +104.1 ps above belongs to another path.

At FF the hold figures agree exactly (+10.4 ps flat and on the views,
+10.9 ps in the partition alone), and setup flat is 1.0 ps above the
views. The flat figure counts every register of the block in the mean,
so it is the closer measure of the port budgets as the chip sees them,
and it passes.
