.. ===========================================================================
.. slc_line_place.rst: partition floorplan and placement runs
.. ===========================================================================

==================================
slc_line floorplan and placement
==================================

1. Floorplan size
=================

The first full synthesis of slc_line (21,791 cells, 1,935 flops) was laid
out on the planned floorplan: a 16 um band, a 24 um column and 5 um
stripes. After the scan swap and the taps the cells covered 3,053 um2,
which is 48.0% of the core less the macros against the 56% that the
specification asks for. The core was taller than the logic needs, and
the top's rows of partitions would have been 3.5 um taller each.

The band was cut to 12.5 um, which leaves the column and the stripes as
planned and brings the next synthesis (3,046 um2) to 55.8%. An
intermediate run at 12.0 um gave 56.2% on the first netlist but 57.2% on
the next one, so the half row of margin was kept. The die is now
255.744 x 55.620 um, with the core 0.54 um inside it.

The figures below come from the stage reports (power_utilization.rpt and
place_utilization.rpt) of each run.

======================================  ==============  ==============
Figure                                  Band 16 um      Band 12.5 um
======================================  ==============  ==============
Core area (um2)                         14,783          13,889
Macro area (um2)                        8,427           8,427
Cells and taps at floorplan (um2)       3,053           3,046
Logic-area utilization at floorplan     48.0%           55.8%
utilisation_pct at floorplan            77.7%           82.6%
Cells and taps after placement (um2)    3,255           3,191
Logic-area utilization after placement  51.2%           58.4%
utilisation_pct after placement         79.0%           83.6%
Worst setup slack at placement (ps)     +29.5           +55.7
======================================  ==============  ==============

utilisation_pct is sign-off's definition (cells, taps and macros over the
core). It reads 82.6% rather than the planned 81% because the macros are
a larger share of the shorter core.

2. Region density
=================

Each region's density is the area of the cells whose centres lie in it
over its area. The table below gives the last run after the first
placement (stitch stage) and after timing-driven placement with repair.

============  ==========  ===============  ==============
Region        Area (um2)  First placement  After repair
============  ==========  ===============  ==============
band          3,184       58.6%            61.4%
column        1,009       57.3%            59.3%
stripes 1-6   210 each    42.3 to 49.8%    48.0 to 52.2%
============  ==========  ===============  ==============

No region is above 65%. Note that the stripes are filled by general
logic: of the 592 to 733 cells in each stripe, only 11 to 206 connect to
a macro pin. The twelve macro clock gates did land in their stripes,
within 13 um of the macro clock pins. The RTL registers neither the read
row nor the write data next to each macro, so there is no macro-side
register to hold the stripes for. A fence that keeps other logic out would move about
1,000 um2 into the band and the column, which would then run near 75%.

3. Timing at placement
======================

Timing is setup at SS (0.63 V, 100 C) with 5% derates, 30 ps of
uncertainty and ideal clocks, on placement parasitics. The SRAM has a
typical view only, derated by 10%, so its paths are estimates. The
worst path into each unit is given below (levels counted in cells).

=========  ===========  ============================  ==================================  ======
Unit       Slack (ps)   Start                         End                                 Levels
=========  ===========  ============================  ==================================  ======
u_apply    +55.7        u_apply.y_i[8]                u_apply.yc_ii[22] (z = y c, P6)     21
u_update   +61.5        u_apply.y_i[8]                u_update.ey_qi[21] (e conj(y), P8)  22
u_error    +66.1        u_seq.loading_p6[2]           u_error.e_i[14] (e, P7)             26
u_hist     +103.8       u_seq.rshift[0]               u_hist.merged_row_p8[1]             18
u_seq      +114.4       u_seq.esat_count[1]           u_seq.esat_count[31]                19
u_out      +127.7       dec_ready                     u_out.decision_count[1]             8
u_in       +130.9       tone_valid                    u_in.entry_data[1][11]              10
u_gain     +206.3       u_seq.tone_p0[11]             u_gain.g_q[6]                       11
=========  ===========  ============================  ==================================  ======

The two stages that the design review named as tight, P7 and the first
update stage, meet with 66 and 62 ps. Paths out of the macros meet by
about 300 ps (clock to rd_out 240 ps) and paths into them by 234 ps.
Repair inserted 204 port buffers and 149 other buffers, removed 209
synthesis buffers and resized 5,365 cells, 4,245 of them to another
threshold. SLVT cells are 21.7% of the 23,672
cells. A trial global route on M2 to M6 found no overflow, with 25.5% of
the tracks used.

4. Scan chains
==============

The 1,935 flops were swapped for SDFH flops and cut into four chains by
the x positions of the scan pins on the north edge, each ordered down and
up columns 4 um wide. The chains hold 474, 599, 410 and 452 flops. The
partition has no synchronizer, so no chain end needed moving.

The timing-driven placement starts afresh, so the chain links, which are
3,945 um long after the first placement, end at 9,862 um, about 4% of
the wire. A fourth run started that placement from the first one
(incremental) instead. The links then came to 8,263 um, but the worst
slack fell to +50.9 ps and the routed wire changed by 2%, so the fresh
start was kept.

====================  ==============  ================
Figure                Fresh start     Incremental
====================  ==============  ================
Worst slack (ps)      +55.7           +50.9
Chain links (um)      9,862           8,263
Global route (um)     260,196         254,694
Band density          61.4%           61.2%
====================  ==============  ================

5. Checks seen to fail
======================

Each check of the flow and of the floorplan check was run once on a bad
input from tests/cases, with the results below.

================================  ==========================================
Case                              Result
================================  ==========================================
slc_line_unmatched.sdc            floorplan stops: get_ports dec_data*
                                  matches nothing
slc_line_open_outputs.sdc         floorplan stops: 29 unconstrained
                                  endpoints (rpt_valid, rpt_sample)
slc_line_layout_faults.tcl        macro u_hist.g_bank[3] lies outside the
                                  core; a tap's VSS has no supply
check_floorplan_faults.tcl        5 of 10 checks fail: orientation,
                                  spacing, halo (1,062 cells), tap distance
                                  and chains (502 flops in no chain)
================================  ==========================================

The layout fault case runs in a stage session on the placed database, as
its first lines show.

6. Not checked
==============

Hold is not judged before the clock tree. The flow reads the functional
constraints, which hold scan_en at 0, because freeing scan_en without an
input delay leaves 1,967 scan enable pins unconstrained, so shift paths
get no hold repair yet. Routing congestion was read from one trial
global route only, and the picture (slc_line_placed.png) is from the
placed DEF. The sign-off command's early run on the placed DEF passed
lock, placement (taps), exceptions, constrained and sdc in both modes.
