.. ===========================================================================
.. release_2_2.rst: four faults of release 2.1 and their repair
.. ===========================================================================

==============================
Release 2.2 repairs
==============================

Release 2.2 mends three RTL faults and one weakened hand-off check of
release 2.1, and lays both levels out again from the RTL. Each fault was
first shown by a test of the project's own benches that fails on the
release 2.1 sources, and the same test passes after the repair. The runs
below name their build folders. The scratch layouts of section 5 were
built from the repaired sources before the release run, to judge the
repairs at the routed level.

1. Reset pulses of the minimum length
=====================================

A pulse of rst_cfg_n of 2 clk_cfg cycles, or of rst_core_n of 3 clk_core
cycles, could end before the synchronized reset reached the port
registers. The reset synchronizer samples the assertion as well as the
release, so the logic behind the ports resets two or three edges after
the pulse begins, or four to six for the core logic. The AXI4-Lite slave
could set axi_bvalid or axi_rvalid at the pulse's last clk_cfg edge and
show it to a master that had left reset, and eq_ready stayed 1 at the
first core edge after the pulse, where a beat would be taken and then
dropped by the late reset of the ingress.

Each domain now has a port gate (rst_port_gate). Its two stages are
cleared by the reset port itself, its gate registers by those stages,
and every valid and ready of the domain passes through the gate after its
register. A gate opens one cycle after the synchronized reset of the
logic behind it ends (specification, section 5.2).

The top unit bench now checks every valid and ready against the reset
pins, from the fall of a pin until the logic behind the port has been
reset, and drives pulses of exactly the minimum length from 0.1 ns
before an edge with the first synchronizer stage forced the wrong way
at the edge nearest either end. On the release 2.1 RTL the reset test
failed with 1,053 and 1,039 errors (seeds 1 and 2). The lines below are
seed 1's, counted by kind, with the edge after the fall at which they
were seen; edge 4 is the first edge after a pulse of the minimum length.

.. code-block:: text

   744 ERROR: eq_ready 1 dec_valid 0 rpt_valid 0 at core edge 1 to 4 after rst_core_n fell, before the core logic was reset
    56   of them at core edge 4
    69 ERROR: awready 0 wready 0 arready 0 bvalid 1 rvalid 0 at cfg edge 1 to 4 after rst_cfg_n fell, before the cfg logic was reset
    11   of them at cfg edge 4
    85 ERROR: ... rvalid 1 at cfg edge 1 to 4, 11 of them at cfg edge 4
    10 ERROR: ... dec_valid 1 rpt_valid 1 at core edge 1 to 4, 2 of them at core edge 4

With the gates every top unit test passes on both seeds (ingress, merge,
fill, axi, turns, reset, scan and both merge fault cases).

Sign-off's timer follows no clear arc, so the bound on the reset ports
ends at the synchronizer and gate clears, and the gated outputs' fall
after a reset port is not timed there. It was measured on the routed top
of the release run of commit 832a3d5, in the router's timer with its
clear arcs switched on (the top's final database and the hand-off SPEF,
1.0 GHz constraints).

=============================  =========  =========
Path                           SS (ps)    FF (ps)
=============================  =========  =========
rst_core_n to eq_ready         586.7      312.0
rst_core_n to dec_valid        503.7      273.7
rst_core_n to rpt_valid        515.8      277.4
rst_cfg_n to axi_awready       627.6      311.9
rst_cfg_n to axi_wready        669.7      347.8
rst_cfg_n to axi_arready       622.4      308.5
rst_cfg_n to axi_bvalid        629.4      314.0
rst_cfg_n to axi_rvalid        631.9      315.6
=============================  =========  =========

Every gated port is at 0 well within the 3 ns and 4 ns of the minimum
pulses. The gates'
seven flops (DFFASRHQNx1) have no scan twin, so the scan swap and stitch
leave them out of the chains. Sign-off's crossings check passes with them
on a scratch layout (section 5).

2. Partial CORR writes on an update
===================================

A CORR write with wstrb 0011 or 1100 that landed in the cycle in which a
tone applied an update took the unwritten bytes from the register before
that update. On line 4 with STEP 0x00000810, a held update of sync tone A
and a write of 0x123449e9 with wstrb 0011 in the P5 of tone B left CORR at
0x000049e9, which no order of the transaction model gives. The unwritten
bytes now come from the value that the update gives in that cycle: the
P9 update when the next tone is in P5 and the update was not dropped by
an earlier write, or the held update under apply_held.

The unit bench of the update gained a test that derives every expected
value from the transaction order alone, for the held case and for the
full-rate case with the write in every tone slot. Its cycle model had
merged the write before the P5 tone's read, as the RTL did, and now orders
it after. Before and after, from tests/unit/run_unit.sh:

.. code-block:: text

   held, wstrb 0011: CORR = 0x000049e9, expected 0xcf4049e9
   held, wstrb 1100: CORR = 0x12344000, expected 0x12340cee
   full rate, tone 1, wstrb 0011: tone 2 reads c_q = 0, expected -12480
   gain_update: 17 partial write cases, 34 mismatches
   ...
   gain_update: 17 partial write cases, 0 mismatches
   gain_update: PASS

Three broken copies of the repair each fail the bench: without the
dropped-update term (907 random mismatches), without the held branch (4
partial-write and 3,266 random mismatches) and without the P9 branch (30
partial-write mismatches).

3. Four-sample report beats
===========================

The report merge set a line's ready for the next cycle only where the
line's fill after this cycle would stay at two or less, counting a sample
in every cycle. A line at three samples therefore dropped its ready until
its turn, and the fourth entry of the packing register was never used.
The ready now counts a sample only where the line was ready in this
cycle, so a line at three samples is ready again one cycle after its
ready was 0. The ready stays a register of the merge's own state, with no
path from the partition's valid (specification, section 4.2).

The new top unit test ``fill`` sends 64 sync tones of one line, holds
rpt_ready at 0 for 100, 250, 400 and 550 cycles, and checks that the first
beat packed after each release carries four samples and that no sample
is lost, repeated or reordered.

.. code-block:: text

   ERROR: stop of 100 cycles: the first beat packed after the release has rpt_keep 0111
   ERROR: stop of 550 cycles: the first beat packed after the release has rpt_keep 0111
   ...
   PASS fill seed 1 FIGURE report_fill_stop100_keep 1111 ... report_fill_stop550_keep 1111

On the partition RTL with the reported input, the old merge gave beats of
0001 (8), 0011 (112) and 0111 (8) and no 1111; the new gives 0001 (4),
0011 (112), 0111 (4) and 1111 (4), one for each stop.

4. Hand-off models and the adders' CON to SN arc
================================================

The hand-off sessions had timed the routed top without the arc that the
kit's FAx1 gives from its output CON to SN, because the model writer
leaves it out (run record Hand-off views, section 6). The models then
asked for less input setup than the kit's arcs give. The arc is now kept
in every timing of the routed top, and each top model session times every
port with and without the arc of FAx1 and HAxp5, writes the model without
it and adds each difference to the model's arc of that port, clock and
edge, rounded outwards to 0.01 ps.

On the development build of the release 2.1 sources the old model was
0.645 ps optimistic in eq_valid hold at SS, and the new one is within
+0.005 ps on the pessimistic side at SS, TT and FF. With 6 fF added to
the CON nets of the top's 19 adders, the old scripts gave DIFFERS of 89 to
99 ps at SS on eq_valid and eq_keep and the new ones COMPARE PASS.

With the port gates in the layout, the shift mode's case analysis stops
a reset port's path at the gate's input, which has no clock, and the port
tables of the shift files stopped there (STA-2200). Such a path now gives
its required time negated as its setup figure.

5. Scratch layouts
==================

Both levels were laid out from the repaired sources in scratch folders
before the release run, the top from the release 2.1 partition and the
partition on its own. The runs decided three changes to the flow.

==============================  =========================  ==================
Run                             Result                     Change
==============================  =========================  ==================
top, port gates, 1.1 GHz        setup +60.3 ps, hold       the eco stage reads
grade, whole timing groups      +7.1 ps at FF on           its constraints
                                eq_data[75], crossings     again on the final
                                and structure pass         tree before hold
                                                           repair
top, same, eco stage again      hold +12.0 ps at FF        ..
partition, repaired update,     setup +29.5 ps, hold       hold repaired to
1.1 GHz grade                   +9.9 ps at FF              11 ps
hand-off on the gated top       STA-2200 in the shift      path figures
                                files' sessions            without a clock
==============================  =========================  ==================

The eco stage had read eq_data[75]'s hold at +13.5 ps and sign-off at
+7.1 ps: the constraints had been read before the stage balanced the
margins, and their reference register then stood 6.6 ps after the one
that sign-off takes on the final tree. The partition's own extraction
reads hold up to 0.9 ps better than sign-off (specification, section
7.4), so a repair to 10 ps gave +9.9 ps at sign-off.

6. First release run
====================

A fresh clone of commit 6399cff, with an empty build folder and the
locked copies beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` in
/var/cache/clean23. It was stopped during the third configuration, after
two findings, and CI on a clean clone of commit fece1f4 (the same design)
failed at the partition's floorplan check.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  placement    3 of 4 items passed, 20 s
           fail legal: check_placement: region placement (1): load_slew42889
   SIGNOFF FAIL ruston_slc (not signed off): 28 passed; failed: placement
   FAIL  start_utilization      59.92 % against 56.0 +/- 0.35 %, one row 0.70 % (3273.3 um2 in 5462.5 um2, utilisation_pct 84.2 %)
   FAIL  region_density         band 68, stripe1 62, stripe2 63, stripe3 62, stripe4 60, column 66, stripe5 60, stripe6 59

The top's repair buffer load_slew42889 belonged to the north strip and
stood in the strip's corner over the west margin. The regions overlapped
there, and sign-off's legality check gives each site to one region only,
while the router's check had passed it. The north strip now stops at the
margins (commit 832a3d5). The top's timing in that run was setup
+71.7 ps and hold +12.2 ps at 1.0 GHz, with every other check passing.

The partition's synthesis had drawn 23,814 cells and 11,314.3 um2 with
the first form of the CORR repair, against 21,665 cells and 11,116.5 um2
for release 2.1's RTL, with fewer full adders and more XOR, XNOR and
majority cells in the datapath. The outline is fixed by the die-area goal
of 14,250 um2 (14,224 um2 now), so one more row of core height is not
free, and release 2.1's netlist stood 2.6 um2 below the band's top. The
runs below were synthesized from the repaired sources in scratch folders;
the area includes the macros (8,426.9 um2).

======================================  ========  ===========  ===========
Synthesis                               Cells     Area (um2)   Estimate
======================================  ========  ===========  ===========
Release 2.1 RTL, medium effort          21,665    11,116.5     -55 ps
First repair, medium effort             23,814    11,314.3     +3 ps
First repair, high effort               21,934    11,128.0     +2 ps
One-select form, medium effort          22,799    11,212.2     -11 ps
One-select form, medium, goal area      22,799    11,212.2     -11 ps
One-select form, medium, four tries     23,746    11,294.8     +3 ps
One-select form, high effort            22,216    11,147.7     0 ps
One-select form, high, goal area        22,224    11,162.9     +4 ps
One-select form, highest effort         21,645    11,105.9     0 ps
======================================  ========  ===========  ===========

The one-select form (commit 5935e68) loads the CORR register from one
byte-wise select in every cycle and takes the same value as the first
form in every case. The partition is now synthesized at the highest
effort (commit b0f7a70), which gave 3,064.9 um2 of cells and taps at the
start, 56.11%, and the floorplan check passed on the placed partition of
the second release run.

7. Release run
==============

A fresh clone of commit 832a3d5, with an empty build folder and the
locked copies beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` in
/var/cache/clean24. It built both levels from the RTL, gave SIGNOFF PASS
on all four configurations and exited 2 after 5,181 s, on two findings:
the boundary clock check at both grades and the hand-off model
comparison at SS. The second was the port tables' reading of an output
(run record Hand-off views, section 10); commit 60866cd mends it, and ``make handoff`` in the same build then passed (exit 0
after 126 s) without touching the layout. ``make release`` on the same
build gave SIGNOFF PASS on all four configurations (exit 0 after
3,158 s).

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  start_utilization      56.11 % against 56.0 +/- 0.35 %, one row 0.70 % (3064.9 um2 in 5462.5 um2, utilisation_pct 82.7 %)
   BOUNDARY FAIL SS func reset    in   1672 paths to 1672 registers, launch  403.4 ps, capture  416.0 ps, mean  +12.6 ps (limit 10), worst  +25.8 ps (limit 30, 0 over)
   BOUNDARY PASS FF func reset    in   1672 paths to 1672 registers, launch  248.6 ps, capture  257.6 ps, mean   +9.0 ps (limit 10), worst  +20.4 ps (limit 30, 0 over)
   FLAT PASS SS setup flat +0.0630 ns (at least +0.0000), top on views +0.0685 ns, partition alone +0.0762 ns, 8 copies
   FLAT PASS SS setup flat +0.0221 ns (at least +0.0000), top on views +0.0276 ns, partition alone +0.0250 ns, 8 copies
   FLAT PASS FF hold  flat +0.0112 ns (at least +0.0100), top on views +0.0112 ns, partition alone +0.0095 ns, 8 copies
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The second FLAT line is the 1.1 GHz grade's, and the last four lines are
the release runs'. Every other class of the
boundary check lies within 5.0 ps at SS and FF. The figures of the four
configurations are given below.

=================  ========  ========  ========  ==========  ========
Configuration      Setup     Hold      Power     Cell area   IR at TT
                   (ps)      (ps)      (mW)      (um2)       (%)
=================  ========  ========  ========  ==========  ========
slc_line           +76.2     +9.5      10.91     3,511.6     0.321
ruston_slc         +68.5     +11.2     94.38     2,743.9     1.066
slc_line_1100      +25.0     +9.5      11.84     3,511.6     0.353
ruston_slc_1100    +27.6     +11.2     102.50    2,743.9     1.157
=================  ========  ========  ========  ==========  ========

The reset class is launched by the reset pipeline's eight registers,
which stand beside the partitions' reset pins in no region. The tree
clocks them 12.6 ps before the partitions' registers at SS, and the eco
stage, which balances the margins on their own interface classes, does
not move them; its own estimate read the class at +12.7 ps at SS. The
partition's hold of +9.5 ps lies on the input scan_in[2] to
u_apply.yc_qq[14] in the functional mode, 0.5 ps under the 10 ps margin,
although the partition repairs hold to 11 ps. Both stand in the pending
list. Neither was worked further in this release, since a change to
either level's layout needs the whole sign-off again.

8. Not checked
==============

The gated outputs' fall after a reset port is measured once, in the
router's timer with clear arcs on, and sign-off does not time it. No
gate-level simulation resolves a synchronizer stage the wrong way, so
the lost edge is tested by forcing the stage in the RTL bench only. The
partition's hold path on scan_in[2] was not traced to its cause.
