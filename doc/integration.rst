.. ===========================================================================
.. integration.rst: hand-off notes for chip integration
.. ===========================================================================

==============================
Ruston-SLC integration notes
==============================

1. Design
=========

Ruston-SLC (``ruston_slc``) is the slicer and error-capture block of the
eight-port vectored G.fast distribution-point chip. It is delivered as
one hard macro of 536.004 x 267.84 um on ASAP7. Inside, eight copies of
the hardened line partition (``slc_line``) each serve one G.fast 212a
line, and the top adds the ingress, the decision and report merges and
the AXI4-Lite register path. Ports, streams, registers and arithmetic are
specified in the Ruston-SLC interface. The internal design and its
derivations are in the Ruston-SLC specification.

2. Hand-off views
=================

The views are written by ``make handoff`` from the final routed databases
of the top and of slc_line, into ``build/handoff``. The die has two grades
on one layout, with clk_core at 1.0 GHz and at 1.1 GHz. The layout,
netlists, abstract, parasitics and timing models are therefore delivered
once, and the constraints once for each grade. The files are listed
below, with a README.txt beside them that gives the hash of each file and
of the two databases they were written from.

============================  ================================================
File                          Content
============================  ================================================
ruston_slc.gds                merged layout of the top, with the eight
                              partition placements
ruston_slc.v                  hierarchical netlist as routed: slc_line, then
                              the top, without fill cells
ruston_slc.pg.v               the same with VDD and VSS connections
slc_line.v, slc_line.pg.v     the partition alone, without and with supplies
ruston_slc.lef                abstract of the top
ruston_slc_ss.lib             timing model of the top at SS for both grades,
                              and likewise ruston_slc_tt.lib and
                              ruston_slc_ff.lib
ruston_slc.spef               parasitics of the top's own nets
slc_line.spef                 parasitics of the partition, read once for each
                              copy under its instance path
ruston_slc.func.ss.sdc        constraints of the 1.0 GHz grade in the func
                              mode at SS with the port budgets as plain
                              numbers, and likewise for TT, FF and the shift
                              mode (ruston_slc.shift.ss.sdc)
ruston_slc_1100.func.ss.sdc   the same for the 1.1 GHz grade, at each corner
                              and in both modes
ruston_slc.scan.def           scan chains of the top as routed (section 7)
slc_line.scan.def             scan chains of the partition as routed
ruston_slc.spares.txt         spare cells of the top as routed (section 8)
slc_line.spares.txt           spare cells of the partition as routed
============================  ================================================

The figures of this section come from the hand-off views of the clean
build (run record Hand-off views). The abstract has 433
signal pins on M4 and M5 at the edges given in
section 5, and VDD and VSS pins on the M9 straps, where the bumps land.
M1 to M8 are blocked over the whole outline, because the top routes
signals on M1 to M7 and its M8 mesh is no pin. M9 carries only the supply
pins and is not blocked.

Each Liberty model is written in a session of its own from the routed top
with its parasitics and the partition's model of the same corner. The
session reads the 1.1 GHz grade's functional constraints, to which the
layout is built, without set_driving_cell, since the model would
otherwise count the port driver into every arc. The models carry the 5%
derates and the clock uncertainty of those constraints. Their arcs do not
depend on the clock period, so one model of each corner serves both
grades. The model writer leaves out the arc that the kit's adders (FAx1
and HAxp5) have from their own output CON to SN, so each model arc of a
port, clock and edge is corrected by the difference that this arc makes
there at that corner, rounded to the pessimistic side at 0.01 ps. No path
through an adder's SN pin is therefore shorter in the model than under
the kit's Liberty. The model is compared port by port with the routed
top, timed with every arc of the kit, under each grade's functional
constraints, and agrees with it within 2 ps or 1% apart from the reset
ports. The reset ports have no Liberty form of their bound, a maximum
delay without clock latency, so the models give them a setup arc against
their clock. That arc reads 206 to 372 ps less than the bound (the clock
tree's insertion delay), and the bound stays in the SDC.

Each SPEF is the sign-off run's own extraction of its level, so the
models and the SPEF follow the signed-off timing. The partition's timing
views, which the top's layout and sign-off read, are written from the
same extraction. The top's layout flow extracts its routes as sign-off
does, and the partition's own flow extraction agrees with sign-off's on
the clock. ASAP7 has one set of extraction rules, so one SPEF of each
level serves every corner.

The port budgets of the constraints count from the clock arrival at a
reference register, the one whose arrival lies nearest the mean of its
clock's registers. In the delivered SDC each budget is resolved against
that register's arrival at the file's corner, named in the file's header,
and the clocks are propagated. The arrivals do not depend on the clock
period, so both grades' files of one corner name the same registers. Each
file sets its clock periods in ps in the variables clk_core_period and
clk_cfg_period, which its clocks and reset bounds use. The arrivals are
taken with the port driving cells in place, as the constraints set them,
because the one on clk_core delays every arrival by about 35 ps at SS.
Input delays then time as the budgets do. The hand-off compares every
port's slack under the resolved file with its slack under the budgets,
unrounded, and an input may differ by 0.003 ps at most, the resolution of
the written delays (0.001 ps) and of the timer. Output delays are
pessimistic by up to the reference register's spread between early and
late arrival (54 ps at SS, 39 ps at TT and 30 ps at FF), because a plain
number gets no clock reconvergence credit.

The fakeram_256x64 macros are abstract views with a typical corner only
and no layout in the kit. The merged GDS therefore holds each of the 96
macros as a reference to an empty cell of that name, to be replaced by
the memory's real layout, and every figure that rests on the macros is an
estimate.

3. Clocks
=========

The block has two clock ports, given below. clk_cfg must be made from the
source of clk_core by a 2:1 division, with its rising edges aligned with
those of clk_core at the block's pins. In the shift mode both clocks run
at 100 MHz with their rising edges aligned.

=========  ==========  ===========  ===========  ===========  ============
Clock      func        shift        Setup        Hold         Pin
                                    uncert.      uncert.
=========  ==========  ===========  ===========  ===========  ============
clk_core   1.000 ns    10.0 ns      30 ps        8 ps         north edge
clk_cfg    2.000 ns    10.0 ns      30 ps        8 ps         north edge
=========  ==========  ===========  ===========  ===========  ============

The two clocks are timed as related clocks with no exception between
them. Every path between them is timed in one clk_core period, so any
skew between the two pins at chip level comes out of those paths and
must be agreed with the block. The block's trees are balanced inside, and
the Liberty model gives each clock pin's insertion delay.

4. Resets
=========

rst_core_n and rst_cfg_n are active low and independent. Either can be
asserted at any time, alone or with the other, and they can be released
in either order. Each is synchronized inside the block in its own domain,
and every flop of the logic resets synchronously, so both clocks must run
while a reset is asserted. At power-up both resets must be held for at
least their minimum lengths, given below, with both clocks running.

The synchronized reset reaches the logic two or three edges of its clock
after the pulse begins, since the first synchronizer stage can lose the
edge nearest the fall, so a pulse of the minimum length can end first.
Each domain therefore has a port gate that the reset port clears
asynchronously. Within 0.6 ns of the fall of rst_core_n, eq_ready,
dec_valid and rpt_valid are 0, and within 0.7 ns of the fall of rst_cfg_n,
axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are 0
(0.59 and 0.67 ns at SS in the layout, which sign-off does not time, as
its timer follows no clear arc). Each gate opens
one cycle after the reset of the logic behind its ports has ended, so a
master or stream partner that leaves reset at the first edge after the
pulse sees nothing from before it. rst_cfg_n resets the clk_cfg logic at
the third or fourth clk_cfg edge after its fall. rst_core_n clears the
AXI4-Lite readies at the first clk_cfg edge from the third or fourth
clk_core edge, resets the top's logic at the fifth or sixth clk_core
edge and the partitions one edge later (Ruston-SLC specification,
section 5.2).

==========  ===========================  ======================================
Reset       Minimum low time             Effect
==========  ===========================  ======================================
rst_core_n  3 clk_core cycles (3 ns)     Tones in flight are dropped, and line
                                         registers and counters reset. The
                                         tables keep their contents. An
                                         AXI4-Lite transaction in flight is
                                         answered with SLVERR.
rst_cfg_n   2 clk_cfg cycles (4 ns)      The AXI4-Lite slave is reset, and a
                                         transaction in flight gets no
                                         response. Tone traffic goes on.
==========  ===========================  ======================================

No port accepts a transfer while the logic behind it is in reset, and
eq_ready stays 0 for four cycles after the core logic's reset ends.
rst_cfg_n is the AXI4-Lite interface's reset, so the master must hold its
valids at 0 while it is asserted. A core reset
withdraws a decision or report beat that was offered and not taken, so
the FEC decoder and the vectoring engine must be reset with the block or
must discard a beat withdrawn by a reset. Both tables keep their contents
through every reset and are undefined after power-up, so software writes
every gain word in use before traffic starts. In the shift mode
(scan_mode at 1) both resets are held inactive inside the block.

5. Port budgets
===============

Each port budget below is the time used outside the block, on each way,
counted from the mean clock arrival at the block's port registers. Every
input is captured and every output driven by a register next to its pin,
so no path runs from an input to an output. The budgets apply in func.

========  ==========================================  =========  ===========
Prefix    Ports                                       Clock      Outside
========  ==========================================  =========  ===========
eq\_      eq_valid, eq_ready, eq_keep, eq_data        clk_core   400 ps
dec\_     dec_valid, dec_ready, dec_keep, dec_data    clk_core   550 ps
rpt\_     rpt_valid, rpt_ready, rpt_keep, rpt_line,   clk_core   550 ps
          rpt_tone, rpt_data
axi\_     AXI4-Lite slave                             clk_cfg    900 ps
========  ==========================================  =========  ===========

The block's timing assumes each input driven by a BUFx4_ASAP7_75t_R and
each output loaded with 10 fF. The pins follow the data flow and are
placed on the edges given below.

=============  ==================================================  ====  =====
Edge           Ports                                               Pins  Layer
=============  ==================================================  ====  =====
West           eq\_ ports                                          100   M4
East           dec\_ and rpt\_ ports                               189   M4
North          axi\_ ports, and in the middle clk_core, clk_cfg,   124   M5
               rst_core_n and rst_cfg_n
South          scan_in, scan_out, scan_en and scan_mode            20    M5
Whole area     VDD, VSS                                            ..    M9
=============  ==================================================  ====  =====

The conditions on the equalizer stream under which every line sustains
one tone every four cycles, all eight at once, are given with what
happens outside them in the Ruston-SLC interface, section 2.1 (Sustained
rate). The workload run of the top-level testbench measures 4,000
millicycles a tone on its slowest line.

6. Power
========

6.1 Supply and bumps
--------------------

The block has one supply, VDD, and one ground, VSS, with pins on M9 over
its whole area. M8 and M9 carry only power. The block is meant to be fed
from flip-chip bumps over its area. Its IR analysis assumes VDD and VSS
bumps each on a 50 um grid, the two rails offset by 25 um in both
directions, with 16 um pads and the pattern centred on the outline, and
takes each bump as source points on the M9 straps of its own net under
its pad. The M9 straps stand at a 10 um pitch counted from the die's
centre, so that every pad of that pattern covers two straps of its own
net. The source points of the sign-off configuration are generated
from that pattern by scripts/bump_sources.py, for the outline of
536.004 x 267.84 um: 55 VDD bumps and 60 VSS bumps. A different bump map
or outline needs the points generated again and the top's analysis
repeated with them, and a bump pitch that is no multiple of 10 um needs
the M9 pitch changed with it.

6.2 IR drop
-----------

The block's own static drop is held to 2% of the supply on each rail,
shared between the levels as given below. The drop of the chip's supply
up to the bumps is outside that budget.

=========  =====  ==========
Level      Share  At 0.70 V
=========  =====  ==========
Partition  0.5%   3.5 mV
Top        1.5%   10.5 mV
Total      2.0%   14.0 mV
=========  =====  ==========

In the whole sign-off runs of release 1.2 the top dropped 1.02% on VDD,
at u_line4's supply pins, and 1.04% on VSS, at u_line3's, against its
share of 1.5%. On the layout that brought in the present M9 pitch the
top's own cells dropped 0.74% at most, in the row channels beside the
east margin (Ruston-SLC specification, section 8.5). The partition
dropped 0.20% on VDD and 0.18% on VSS against 0.5%. The analysis is
static, at TT with the activity of the workload run, and takes 0.5 mW on
every macro instance, which is 3 mW for each enabled macro with at most
two of a partition's twelve enabled in any cycle. A project check also
puts 3 mW on one gain and one history macro of every partition, the worst
of the 32 pairs, with the other ten at the model's leakage. It reads
0.272% in the partition alone, 0.682% at the top, 0.954% for the sum of
the two and 0.798% with the partitions flat in the top, against shares of
0.5%, 1.5% and 2.0% (Ruston-SLC specification, section 8.5). The fakeram
model has no real power data, so every drop figure is an estimate.

6.3 Power at TT
---------------

The block's power at TT (0.70 V) with the activity of the workload run is
given below, from the top's whole sign-off run of release 1.2. Each
partition copy counts with the power of the
partition's own whole run in that build, 10.66 mW, of which 8.06 mW is its
twelve macros. The activity comes from a simulation without cell delays, so
glitch power is left out.

==============================  ==========  =========
Part                            Power (mW)  Note
==============================  ==========  =========
Top's own logic                 6.9         ..
Partition logic, eight copies   20.8        ..
fakeram macros, 96              64.5        estimate
Block                           92.1        estimate
==============================  ==========  =========

The macro figure rests on the typical-only fakeram model and the 0.5 mW a
macro taken for it, so the block's total is an estimate as well. The
decap cells of both levels (381 pF in the block) leak about 1.7 uW more
at TT, which the table leaves out because the kit's Liberty has no decap
cell (Ruston-SLC specification, section 8.6).

7. Scan
=======

The block has full mux-D scan on every flop apart from the first stages
of the reset synchronizers and the seven flops of the two port gates,
which clear asynchronously and have no scan twin. Its scan ports are given below.

=======================  ========  =================================================
Ports                    Clock     Chain
=======================  ========  =================================================
scan_in[k], scan_out[k]  clk_core  chain k, for k of 0 to 7: an eighth of the top's
                                   clk_core flops, then the four chains of line k
scan_in[8], scan_out[8]  clk_cfg   every clk_cfg flop
scan_en                  ..        shift enable, also the test enable of every clock
                                   gate
scan_mode                ..        test mode, holds both resets inactive
=======================  ========  =================================================

To shift, scan_mode and scan_en are set to 1 and both clocks run at
100 MHz with their rising edges aligned. scan_mode holds both
synchronized resets inactive, so the reset ports need no particular
level. The scan flops invert, so a chain gives its pattern back inverted
when it holds an odd number of flops. Capture uses the functional paths
at the shift clock. In functional operation scan_en and scan_mode must
be 0.

The chains hold the scan flops given below, the spare flops of section 8
included. The length of each chain is given by its scan DEF.

==========================  ======  ==========  ===========
Level                       Chains  Scan flops  Spare flops
==========================  ======  ==========  ===========
slc_line                    4       1,970       34
ruston_slc, own flops       9       2,878       26
ruston_slc with partitions  9       18,638      298
==========================  ======  ==========  ===========

The chain order of each level is delivered as a scan DEF
(ruston_slc.scan.def and slc_line.scan.def). It holds the DEF's
SCANCHAINS section alone, to be read with the level's layout. Each chain
is named chain_k after its ports scan_in[k] and scan_out[k], which are
its START and STOP pins, and lists its elements in shift order in one
ORDERED part. A flop is given with ( IN SI ) ( OUT QN ). In the top's
file each chain of a partition stands as one element, the partition
instance with its scan_in and scan_out pins and the chain's length in
BITS, and the flops inside are those of the partition's file. Names are
those of the layout's DEF, with their brackets escaped. The files are
written from the routed databases by following each chain from its
scan_in port through buffers and inverters to its scan_out port, and
the writer stops if any scan flop lies on no chain.

The project's scan shift check (make own-scan-shift, with the testbench
scripts/own/scan_shift_tb.sv) shifts a pseudo-random pattern through
every chain of a level's netlist, finds each chain's length and polarity
from what comes back, and fails unless every scan flop lies on exactly
one chain. Before it judges the design it must fail on a partition
netlist with a cut chain. The hand-off runs the same shift on netlists
written from the final DEFs, as the check writes its own, and holds
each scan DEF to them. Every chain must list the netlist's flops in the
netlist's order, traced through the partitions at the top, and must have
the length and polarity that the shift finds. That check must fail on a
partition scan DEF with two flops swapped before its verdict counts.

8. Spare cells
==============

Both levels hold clusters of spare cells, so that a later functional fix
can be made in the metal and via layers alone. A cluster holds two
SDFHx1 flops and fifteen gates and tie cells, named spare_CLUSTER_ROLE
(for example spare_s1a_nand0). The partition holds 17 clusters (289
cells, 35.7 um2) and the top 13 (221 cells, 27.3 um2), so the block
holds 2,533 spare cells. The recipe, the sites and their derivation are
given in the Ruston-SLC specification, section 13.

The inputs of every NAND2 and AND5 are tied to the cluster's net
spare_CLUSTER_high, driven by spare_CLUSTER_tiehi, and every other gate
input to spare_CLUSTER_low, driven by spare_CLUSTER_tielo. Gate outputs
are open. A spare flop has D on its cluster's low net, CLK on the tree
of its clock and SE on the scan enable, and is stitched into a scan
chain through SI and QN, so it shifts like every other flop. A fix cuts
the inputs that it needs from their tie net and connects them and the
output to nets of the design. A flop that a fix takes over keeps its
chain connections.

The spare list of each level (ruston_slc.spares.txt and
slc_line.spares.txt) gives every spare cell as routed, one to a line,
with the columns below. Lines that begin with # are comments.

====================  ========================================================
Column                Content
====================  ========================================================
instance              name of the cell, as in the DEF
master                library cell
x, y                  origin of the placed cell in the level's DEF, in um
orient                orientation as the DEF names it (N or FS)
domain                clock port at the root of a flop's clock tree (clk_core
                      or clk_cfg), and - for a gate or tie cell
inputs                each input net with the pins on it (A,B=spare_s1a_high),
                      and for a flop its D only
output                the net on a gate's or tie cell's output, open where
                      there is none, and - for a flop
chain_from, chain_to  for a flop the flop, port or partition pin that shifts
                      into its SI and the one that its QN shifts into, and a
                      dash in both for other cells
====================  ========================================================

The partition's list gives places in slc_line's own coordinates. Each of
the eight copies holds the same cells, placed by its instance's place and
orientation in the top's DEF. A cell whose inputs lie on other nets than
its cluster's tie nets, or whose output is connected, has been taken over
by a fix.

9. Rebank
=========


Each partition keeps its gain table on eight fakeram_256x64 macros and
its error history on four, in place of the planned fakeram_256x128, which
the current memory release withdraws. The AXI4-Lite map and both fixed
latency bounds are unchanged, and the gain width is 14 bits, so the table
words are those of the Ruston-SLC interface, section 5.1. The banking,
the read-modify-write in the tone slot, the measured latencies and the
checks that keep the withdrawn macro out of the build are given in the
Ruston-SLC rebank note.

10. Open points
===============

Whether each level is signed off, with the figures of its last whole
sign-off run and any item still open, is given in the README and in the
sign-off summary of the run records. The clean build of release 1.2
ran make signoff end to end from an empty build folder, and both levels
passed. The points below are open or unchecked beyond those runs:

* The DRC deck checks a sample of windows at each level (36 of 156 in
  the partition, 308 of 1,540 at the top). DRC and LVS treat every
  fakeram macro as a black box, since the kit has no layout for it, and
  ASAP7 has no antenna rules.
* The gain write-back of 14 cycles after a delayed start is derived and
  not measured (Ruston-SLC rebank note, section 5).
* Flat timing counts the partitions' registers in the mean that picks
  the port budgets' reference, so it reads hold at FF on the input
  eq_data[73] at +2.8 ps, while the top's own run reads +10.7 ps at
  worst. The figure passes, but lies under the 10 ps hold margin that
  each level keeps (Ruston-SLC specification, section 7.4).

The macro timing, macro power and the IR drop near the macros rest on
the fakeram model, which is an abstract typical-only view, and stay
estimates until the real memory's views replace it.
