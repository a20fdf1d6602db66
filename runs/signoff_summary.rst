.. ===========================================================================
.. signoff_summary.rst: clean build and whole sign-off runs of both levels
.. ===========================================================================

====================================
Clean build and whole sign-off runs
====================================

1. Clean build
==============

Release 1.3 is commit fb67fba. It was cloned afresh with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.2's
two levels from the RTL to GDS, applied the pilot-only tracking ECO to
the routed partition, and ran the sign-off command whole on all four
configurations, release 1.2's levels first. It then ran the project's
own checks on release 1.2's design and again on the ECO'd one, the ECO's
own checks with the equivalence tool's proofs of both ECO netlists
against the patched RTL, the hand-off views of the ECO'd design, the cell
breakdown, the repeater census, the decap figures, the extraction
comparison and the routed pictures. The command exited 0 after 4,581 s at
8 threads, with every step passing, while the CI run of the same commit
shared the machine for its first 36 minutes. The figures of the four runs
were written to runs/signoff.csv, and came out equal, line for line, to
those of the first clean build of release 1.3 (commit cdaf384); the
routed DEFs of both levels, the ECO'd partition's DEF and netlist and
both synthesized netlists are equal byte for byte. The wall time of each
step is given below.

==============================================  ========
Step                                            Wall (s)
==============================================  ========
Kit, synthesis, equivalence, layouts and ECO    459
Sign-off command, slc_line (whole)              609
Sign-off command, ruston_slc (whole)            1,028
Sign-off command, slc_line_eco (whole)          919
Sign-off command, ruston_slc_eco (whole)        1,128
Own and ECO checks, both designs                373
Hand-off views of the ECO'd design              20
Breakdown, census, decap, extraction, pictures  45
Total (make signoff)                            4,581
==============================================  ========

Release 1.2's layouts came out equal to those of its own clean build
(commit 891f0f0): both levels' whole runs gave the same figures to the
last digit.

2. Verdicts and figures
=======================

All four configurations give SIGNOFF PASS, the lock check included. The
record check is not applicable in a recording run, and the top's ECO
configuration has no frozen table (its DEF is release 1.2's byte for
byte). The summary lines are given below.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of the ECO'd design are given below, with release 1.2's
beside them.

================================  ==================  ==================  ==================  ==================
Figure                            slc_line_eco        slc_line 1.2        ruston_slc_eco      ruston_slc 1.2
================================  ==================  ==================  ==================  ==================
Setup slack, func SS              +49.0 ps            +49.2 ps            +54.8 ps            +54.8 ps
Setup slack, func TT / FF         +174.4 / +225.8 ps  +174.7 / +226.0 ps  +141.1 / +185.8 ps  +141.1 / +185.8 ps
Hold slack, func FF               +10.9 ps            +10.9 ps            +10.7 ps            +10.7 ps
Setup slack, shift SS             +7,416 ps           +7,421 ps           +900.1 ps           +900.1 ps
Hold slack, shift FF              +10.9 ps            +10.9 ps            +10.7 ps            +10.7 ps
Clock skew / port skew at SS      18.9 / 9.1 ps       18.8 / 9.1 ps       31.1 / 13.5 ps      31.1 / 13.5 ps
Clock-pin slew at TT, worst       35.8 ps             35.8 ps             20.8 ps             20.8 ps
Static IR drop, worst rail        0.207%              0.208%              1.041%              1.041%
Power at TT, workload             10.658 mW           10.656 mW           92.144 mW           92.124 mW
Cells in files.synth              21,881              21,870              10,497              10,497
Placed cells                      24,660              24,649              14,396              14,396
Cell area                         3,239.5 um2         3,238.2 um2         2,348.8 um2         2,348.8 um2
Wire length                       208,594 um          208,284 um          406,744 um          406,744 um
ECO cells added / removed / moved 11 / 0 / 0          ..                  ..                  ..
Nets rerouted                     26                  ..                  ..                  ..
Coverage, lines / branches        100% / 100%         100% / 100%         99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control            100% / 100%         100% / 100%         100% / 100%         100% / 100%
================================  ==================  ==================  ==================  ==================

The partition's files.synth in its ECO run is release 1.2's synthesized
netlist with the change applied, hence its 11 more cells. The top's
power includes the eight ECO'd partitions. Power and IR rest on the
fakeram's typical-only abstract view and are estimates. DRC ran on
sampled windows, the kit has no antenna rules, and LVS traces the GDS's
metal to the cells' pins with the fakeram as a black box.

The project's own checks passed on both designs, each after failing on
its bad input. Their results on the ECO'd design are given below. On
release 1.2's design they gave the figures of release 1.2's record.

==========================  =====================================================
Check                       Result on the ECO'd design
==========================  =====================================================
Scan shift                  slc_line 4 chains, 1,936 flops; ruston_slc 9 chains,
                            18,340 flops
Four-state reset            62 control outputs known after reset, patched RTL and
                            ECO'd netlist
SLVT share                  18.7% in slc_line, 2.3% in ruston_slc (limit 35%)
Floorplan                   starting utilization 56.11%, routed 60.7%, chains
                            466/589/476/405
Channels                    10 channels, widest 9.936 um (limit 10 um)
Flat timing                 setup +48.7 ps at SS, hold +2.8 ps at FF, 8 copies
Partition port groups       26 groups within 2.0 ps or 1%, 2 explained
Boundary clock arrivals     8 classes, means -9.2 to +4.2 ps (limit 10 ps),
                            worst -27.5 ps (limit 30 ps)
Enabled macro pair IR       0.272% (0.5%), 0.682% (1.5%), 0.954% and 0.798%
                            flat (2.0%)
No 256x128 macro            none in the patched netlist or either routed DEF
ECO logic script case       refuses a complemented acc_rdata[16]
ECO removed cells           the 14 cells named in the configuration
Top DEF unchanged           equal to release 1.2's, byte for byte
ECO equivalence             both ECO netlists equal to the patched RTL (7.5 s
                            each); the adapt-polarity copy not equal (31.7 s)
==========================  =====================================================

The latency testbench ran on release 1.2's RTL only (13 and 4 cycles),
not on the patched RTL. The change adds no pipeline stage. The hand-off views of the ECO'd design passed every check
at SS, TT and FF (handoff_views.rst, section 8). The cell breakdown, the
repeater census, the decap figures and the extraction comparison are
records of release 1.2's layouts, given in cell_breakdown.rst,
ruston_slc_repeaters.rst, decap.rst and ruston_slc_extraction.rst.

3. Release runs
===============

``make release`` then ran the sign-off command with the release bars on
all four configurations in the same build, with the locked folder beside
the clone. It exited 0 after 3,255 s. Every configuration passed
every check, the lock and the comparison with the figures just recorded
included, and nothing was open.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       57 of 57 items passed, 0 s
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 81 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       50 of 50 items passed, 0 s
   SIGNOFF PASS slc_line_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       62 of 62 items passed, 0 s
   SIGNOFF PASS ruston_slc_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Earlier releases and attempts
================================

The first clean build of release 1.3, commit cdaf384, gave SIGNOFF PASS
on all four configurations and the same figures, but its make signoff
exited 2 after 7,453 s: the equivalence tool's proof of the ECO'd routed
netlist, then guided by both synthesis runs' own stages, used up its
3,600 s budget without an answer. Its make release passed in 4,166 s.
Commit fb67fba changes only that proof's hints and adds its failing case
(eco_pilot.rst, section 3). Two clean builds before it stopped on the
Makefile, not on the design. At commit f25b687 the macro check ran with
no input, because its inputs were defined after its rule, and at commit
9c7857d the ECO sign-off runs came before the patched sources were made.
Release 1.2, commit 891f0f0, was signed off in its own clean build (make
signoff in 1,455 s, make release in 1,218 s, both levels passing every
check), and its figures are those of the release 1.2 columns above.

Release 1.1, commit 1e77c2c, was signed off in a clean build in the same
way (make signoff in 2,029 s, make release in 1,571 s), with both levels
passing every check, and its figures are given in this summary at
release 1.2's commit. Release 1.0, commit d62be03, was signed off the same way (make
signoff in 1,784 s, make release in 1,401 s), and its figures are given
in the README and this summary at that commit. Before it the partition
gave SIGNOFF PASS on route run 2 and the top SIGNOFF OPEN on route run 5,
whose static drop was 1.72% on VDD and 1.69% on VSS against 1.5%.
