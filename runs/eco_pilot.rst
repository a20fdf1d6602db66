.. ===========================================================================
.. eco_pilot.rst: pilot-only tracking ECO on release 1.2's layout
.. ===========================================================================

====================================
Ruston-SLC pilot-only tracking ECO
====================================

1. Change
=========

Release 1.3 adds STEP[16], pilot-only tracking, to every line as an ECO on
release 1.2's routed, decap-filled partition (specification, section 11).
The frozen RTL, constraints and layout scripts of release 1.2 are
unchanged, and make rebuilds release 1.2 first. The RTL, model and
testbench changes stand as patches in eco/pilot_only. One logic script
(flow/slc_line/eco_pilot_logic.tcl) adds eleven cells and cuts two pins,
once on release 1.2's synthesized netlist and once as the layout stage
flow/slc_line/eco_pilot.tcl on the routed partition. The top keeps its
database, and only its stream takes in the ECO'd partition.

2. Runs
=======

The runs below led to the stage as it stands. Runs eco_1 to eco_4 were
made on a copy of the clean build of release 1.2, at 8 threads, and
judged by the sign-off command's frozen, electrical and equiv checks or
by the stage's own report. Nets rerouted count the nets whose routing
differs between release 1.2's DEF and the ECO's, new nets included.

=========  ===================================  ========  =======  ============  ===============================
Run        Stage                                Removed   Nets     Setup, hold   Result
=========  ===================================  ========  =======  ============  ===============================
eco_1      SDFHx1, legalizer in 8 um windows    17        28       +41.1, +32.2  two neighbours rerouted, slew
                                                                                 329.5 ps on po's net at SS
eco_2      sites clear of other wires           14        28       +41.2, +32.2  two other neighbours rerouted
eco_3      held nets only, legalizer sites      ..        ..       ..            shorts at the new NAND and flop
eco_4      sites and held nets, SDFHx3          14        26       +41.0, +32.2  clean, frozen passes
=========  ===================================  ========  =======  ============  ===============================

Setup and hold are the stage's own figures on its extraction, at SS and
FF before the change (+41.2 and +32.2 ps at SS, hold +11.85 ps at FF) and
after it, with the slow corner's hold given.

eco_1 placed the new cells by the legalizer in windows of decap and fill
8 um wide around their anchors. The detailed router then gave two
untouched nets (_23594_ and net3210) small detours near the new cells,
and sign-off's electrical check found the SDFHx1's QN driving po's net,
which spans about 105 um, at 329.5 ps against Liberty's 320 ps
(eco_pilot_data_adapt_and/B). The flop became an SDFHx3, and the stage now
fails on any slew or capacitance over Liberty's limits at either corner.

eco_2 chose each cell's site: the nearest one held only by decap and fill
where no other net's wire lies within a track of the cell's pins on the
pin's own layer. Two other neighbours were still rerouted (_06623_,
net507), because the router rips up a net wherever a new wire needs its
track, not only at the pins. eco_3 held every other net as fixed special
wiring during the detailed route but kept the legalizer's sites, and the
router left shorts where held wires crossed the new cells' pins and the
flop's M2. eco_4 does both, counts the cells' M2 obstructions in the site
search, and leaves the 26 clock nets with a non-default rule unheld but
routed first, since a held copy loses the rule's double spacing and new
wires then ran against the clock wires (1.8 ps of setup in one trial).
It reroutes exactly the 26 nets that the change touches.

3. Equivalence
==============

Sign-off's equiv compares the ECO'd layout with files.synth. With the
patched RTL synthesized afresh as that reference, the check left 98
registers undecided, all product bits of the four e conj(y) multipliers
of gain_update (u_update.ey_ii, ey_iq, ey_qi and ey_qq). The fresh
synthesis built those multipliers differently from release 1.2's, and two
multiplier structures are beyond the check's search. The reference is
now release 1.2's synthesized netlist with the same change applied by the
logic script, against which equiv passes, and the rtl check compares the
layout with the patched RTL directly.

The project's equivalence tool proves the ECO netlists equal to the
patched RTL in functional mode, guided by the stage netlists that
synthesis writes, each a step from the RTL towards the netlist. Neither
synthesis run's stages lead from the patched RTL to the ECO's netlists:
release 1.2's begin at the base RTL, and the patched RTL's own end at the
other multiplier structure. Every run with those stages gave no answer.
The job that passes takes a third set, written by
tools/eco_stages.py: release 1.2's nineteen stage netlists, each with the
ECO's change in the stage's own form. po is a new register, loaded from
access_wdata[16] on a STEP write with byte strobe 2 and cleared by
rst_n; update_p7's next value is ANDed with sync_p4 | ~po, which equals
sync_p4 | (loading & ~po) because that next value is sync_p4 | loading;
and acc_rdata[16]'s next value is ORed with the STEP read of po, its
enable opened for that term. The tool believes nothing in a hint, so a
fault in these stages could only leave the proof open, and it passes only
on a certificate that its checker accepts.

The runs are given below, in the order they were made. The budget is the
job's wall-clock limit at 4 to 8 threads.

=====================================  ======================================  =====================================
Netlist                                Hints                                   Verdict
=====================================  ======================================  =====================================
routed, eco_1                          release 1.2's stages                    inconclusive after 1,588 s
patched synthesized                    both synthesis runs' stages             equivalent, search about 7 minutes
patched synthesized (make)             both synthesis runs' stages             inconclusive, 1,800 s budget spent
routed, clean build of cdaf384         both synthesis runs' stages             inconclusive, 3,600 s budget spent
routed                                 release 1.2's three middle stages       inconclusive, 1,195 s (451 points
                                       with the change, the others left out    undecided)
routed                                 release 1.2's stages, the three         stopped at 1,003 s, 2 points
                                       middle ones with the change             undecided (acc_rdata[16], update_p7)
routed                                 stages of a synthesis of the patched    inconclusive, 1,199 s budget spent
                                       RTL that builds 73 of 75 operators as   (42 product bits of ey_ii)
                                       release 1.2's run did
routed                                 the same with all 75 operators          stopped after about 8 minutes
routed                                 release 1.2's nineteen stages with the  equivalent in 14 s; seven early
                                       change (first version)                  stages left out, unreadable
routed                                 the same, second version                equivalent in 865 s without the
                                                                               stages (a name declared twice)
routed                                 the same, final version                 equivalent in 8 s
routed, data-tone gate reading po      the same                                not equivalent in 33 s
routed, clean build of fb67fba         the same                                equivalent in 7.5 s
patched synthesized, same build        the same                                equivalent in 7.5 s
adapt-polarity case, same build        the same                                not equivalent in 31.7 s
=====================================  ======================================  =====================================

Release 1.2's routed partition proves against the base RTL with its own
stages in 8 s, and with its stages cut to the three middle ones it stayed
inconclusive after 596 s, so every stage takes part. The case copy
(tests/cases/eco_adapt_polarity.sed) gives the data-tone gate po in place
of its complement, so that data tones would adapt only while pilot-only
tracking is on; make equiv-eco requires the tool to find that difference.
make signoff runs the three jobs of the clean build's rows.

4. Result
=========

The clean builds of release 1.3 (commits cdaf384 and fb67fba) rebuilt release 1.2 and
applied the ECO from an empty build folder, and the stage gave the same
cells, sites and figures as eco_4. The new cells and their places are
given below, in um from the partition's origin.

=============================  ====================  ========  ========
Cell                           Master                X         Y
=============================  ====================  ========  ========
eco_pilot_select_low_nor       NOR2x1_ASAP7_75t_R    135.972   51.570
eco_pilot_step_read_and        AND5x1_ASAP7_75t_R    135.918   50.760
eco_pilot_byte_write_nor       NOR2x1_ASAP7_75t_R    147.204   52.110
eco_pilot_load_nand            NAND2x1_ASAP7_75t_R   146.934   50.760
eco_pilot_load_inv             INVx1_ASAP7_75t_R     146.772   51.840
eco_pilot_reset_inv            INVx1_ASAP7_75t_R     135.540   51.570
eco_pilot_next_aoi             AOI221x1_ASAP7_75t_R  164.862   51.570
u_seq.pilot_only               SDFHx3_ASAP7_75t_R    163.458   48.600
eco_pilot_data_adapt_and       AND2x2_ASAP7_75t_R    236.358   46.440
eco_pilot_true_inv             INVx1_ASAP7_75t_R     132.516   53.730
eco_pilot_read_bit_ao          AO21x1_ASAP7_75t_R    132.678   53.730
=============================  ====================  ========  ========

po joined clknet_leaf_31_clk_core ahead of u_seq.hist_row[4] in chain 2,
which grew from 475 to 476 flip-flops (466, 589, 476 and 405 in the
partition, 18,340 in the top's nine chains). The reset comes from net130
of the rst_n buffer tree. 14 decap and fill cells were taken out, 11
decap and 3 fill, and 18 cells named ECO_FILL_ fill the gaps beside the
new cells again. The 26 nets rerouted are the 11 new nets and access_state
[2:0], access_index[2:0], access_write, access_wstrb[2] and
access_wdata[16] (outputs), the loading term and acc_rdata[16]'s data
input (cut), net130, the clock leaf, and the neighbour's scan enable and
scan input.

The figures of the whole sign-off runs of both designs in that build are
given below.

==========================================  ================  ================
Figure                                      Release 1.2       Release 1.3
==========================================  ================  ================
slc_line setup at SS (func)                 +49.2 ps          +49.0 ps
slc_line hold at FF (func and shift)        +10.9 ps          +10.9 ps
slc_line setup at SS (shift)                +7,421 ps         +7,416 ps
slc_line clock skew / slew at TT            18.8 / 35.8 ps    18.9 / 35.8 ps
slc_line static IR                          0.208%            0.207%
slc_line power at TT (estimate)             10.656 mW         10.658 mW
slc_line cell area / placed cells           3,238.2 / 24,649  3,239.5 / 24,660
ruston_slc setup at SS / hold at FF         +54.8 / +10.7 ps  +54.8 / +10.7 ps
ruston_slc static IR                        1.041%            1.041%
Block power at TT (estimate)                92.124 mW         92.144 mW
Flat setup at SS / hold at FF               +48.9 / +2.8 ps   +48.7 / +2.8 ps
Enabled pair IR: partition / top / flat     0.272 / 0.682 /   0.272 / 0.682 /
                                            0.798%            0.798%
==========================================  ================  ================

The worst setup path of the partition is the one of release 1.2, from
u_update.ep_qi[0] to u_update.gain_new_q[11], and its launch clock
arrives 0.2 ps later (205.6 against 205.4 ps), which is the whole loss.
The worst paths through the new cells have +285.7 ps of setup at SS and
+48.3 ps of hold at FF on the stage's own extraction. No timing repair
was needed at either level.
