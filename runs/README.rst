.. ===========================================================================
.. README.rst: layout runs of Ruston-SLC
.. ===========================================================================

=======================
Ruston-SLC layout runs
=======================

1. Runs
=======

Every layout run that decided something is listed below, failed ones too.
Timing is setup at SS (0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty, on estimated wires unless the stage is routed. Overflow is
the global router's count of tracks short. Area is the standard-cell area
of the level's own cells, taps excluded.

=====================  ==========  ==========  ===========  =======  ======  ========  =====  ==========
Run                    Level       Stage       WNS (ps)     TNS      Hold    Overflow  DRC    Area (um2)
=====================  ==========  ==========  ===========  =======  ======  ========  =====  ==========
top_place_1            ruston_slc  placement   +84.8        0        ..      42,675    ..     ..
top_place_2            ruston_slc  placement   +79.3        0        ..      0         ..     ..
top_place_3            ruston_slc  placement   +96.5        0        ..      1         ..     2,458
top_place_4            ruston_slc  placement   +79.7        0        ..      0         ..     2,473
top_place_5            ruston_slc  placement   +18.1        0        ..      0         ..     2,433
top_place_6            ruston_slc  placement   +74.1        0        ..      0         ..     2,438
top_place_7            ruston_slc  placement   -18.9        ..       ..      516       ..     2,593
top_place_8            ruston_slc  placement   +70.8        0        ..      1         ..     2,386
line_place_1           slc_line    placement   +29.5        0        ..      ..        ..     3,178
line_place_2           slc_line    placement   +47.5        0        ..      0         ..     ..
line_place_3           slc_line    placement   +55.7        0        ..      0         ..     3,117
line_place_4           slc_line    placement   +50.9        0        ..      0         ..     3,111
line_route_1           slc_line    routed      +36.8        0        +12.9   0         0      3,207
line_route_2           slc_line    routed      +37.2        0        +10.8   0         0      3,190
top_route_1            ruston_slc  routed      +37.3        0        +10.0   2         3,317  ..
top_route_2            ruston_slc  routed      -294.1       ..       -208.5  ..        1,071  ..
top_route_3            ruston_slc  routed      +89.0        0        +10.5   0         0      3,002
top_route_4            ruston_slc  routed      +39.3        0        +10.9   0         0      3,023
top_route_5            ruston_slc  routed      +34.9        0        +10.2   0         0      3,072
top_route_6            ruston_slc  routed      +71.5        0        +10.7   0         ..     ..
line_route_3           slc_line    routed      +49.2        0        +10.9   0         0      3,238
top_route_7            ruston_slc  routed      +55.5        0        +11.5   0         0      2,944
top_route_8            ruston_slc  routed      +66.4        0        +10.4   0         ..     ..
line_route_clean       slc_line    routed      +49.2        0        +10.9   0         0      3,238
top_route_clean        ruston_slc  routed      +66.4        0        +10.4   0         0      2,941
top_place_9            ruston_slc  placement   +67.9        0        ..      ..        ..     ..
top_place_10           ruston_slc  placement   +54.0        0        ..      ..        ..     ..
top_place_11           ruston_slc  placement   +86.2        0        ..      ..        ..     ..
top_route_9            ruston_slc  routed      +48.2        0        +10.0   0         ..     ..
top_route_10           ruston_slc  routed      +63.7        0        +10.4   0         ..     ..
top_route_11           ruston_slc  routed      +56.9        0        +10.9   0         ..     ..
top_route_12           ruston_slc  routed      +79.3        0        +9.6    0         0      2,341
top_route_13           ruston_slc  routed      +57.6        0        +10.9   0         ..     ..
top_route_14           ruston_slc  routed      +64.3        0        +12.7   0         0      2,342
top_route_15           ruston_slc  routed      +79.3        0        +12.7   0         0      2,341
line_route_decap       slc_line    routed      +49.2        0        +10.9   0         0      3,238
top_route_m9_corner    ruston_slc  routed      +78.9        0        +12.9   ..        0      ..
top_route_m9_phase     ruston_slc  routed      +63.7        0        +13.6   ..        0      ..
top_route_m9_pads      ruston_slc  routed      +67.6        0        +12.9   ..        0      2,328
top_tree_1             ruston_slc  routed      +49.5        0        +12.3   0         ..     ..
top_tree_2             ruston_slc  routed      +61.9        0        +12.6   0         ..     ..
top_tree_3             ruston_slc  routed      +4.4         0        +12.5   0         ..     ..
top_tree_4             ruston_slc  routed      +63.8        0        +12.3   0         ..     ..
top_tree_5             ruston_slc  routed      +62.5        0        +11.9   0         0      2,362
top_tree_6             ruston_slc  routed      +21.9        0        +13.4   0         ..     ..
top_tree_7             ruston_slc  routed      +70.9        0        +11.4   0         ..     ..
top_tree_8             ruston_slc  routed      +61.5        0        +11.1   ..        0      2,284
top_tree_10            ruston_slc  routed      +54.8        0        +10.7   0         0      2,349
line_route_clean12     slc_line    routed      +49.2        0        +10.9   0         0      3,238
top_route_clean12      ruston_slc  routed      +54.8        0        +10.7   0         0      2,349
eco_1                  slc_line    ECO         +49.2        0        +10.9   ..        0      3,239
eco_2                  slc_line    ECO         +41.2        0        +11.9   ..        0      ..
eco_3                  slc_line    ECO         ..           ..       ..      ..        ..     ..
eco_4                  slc_line    ECO         +49.0        0        +10.9   ..        0      3,239
line_eco_clean13       slc_line    ECO         +49.0        0        +10.9   ..        0      3,239
top_eco_clean13        ruston_slc  routed      +54.8        0        +10.7   0         0      2,349
line_eco_clean14       slc_line    ECO         +49.0        0        +10.9   ..        0      3,239
top_eco_clean14        ruston_slc  routed      +54.8        0        +10.7   0         0      2,349
line_trial_1100        slc_line    placement   +39.9        0        ..      ..        ..     ..
top_trial_1100         ruston_slc  placement   +67.7        0        ..      ..        ..     ..
line_place_e3          slc_line    placement   +41.1        0        ..      ..        ..     ..
line_place_e4          slc_line    placement   +47.8        0        ..      ..        ..     ..
top_route_1100_1       ruston_slc  routed      +20.2        0        +10.9   ..        ..     ..
top_route_1100_2       ruston_slc  routed      +16.1        0        +12.1   ..        0      2,744
line_dev_1100          slc_line    routed      +24.5        0        +12.8   ..        0      3,474
top_dev_1100           ruston_slc  routed      +13.3        0        +12.1   ..        0      2,744
line_clean20_1100      slc_line    routed      +24.5        0        +12.8   ..        0      3,474
top_clean20_1100       ruston_slc  routed      +13.3        0        +12.1   ..        0      2,744
=====================  ==========  ==========  ===========  =======  ======  ========  =====  ==========

Hold is not judged before the clock tree, and DRC not before detailed
routing, so both read "..". The records are ruston_slc_place.rst for the
top level and slc_line_place.rst for the partition, whose second run kept
no tap count and whose first predates the trial global route. The
partition's routed runs are recorded in slc_line_route.rst. Their timing
is the sign-off command's, on extracted routes, with hold at FF. The top's
routed runs are recorded in ruston_slc_route.rst. Runs 1 and 2 give the
flow's timing after repair on the global route, because extraction refused
their shorted layouts, and runs 3 to 5 give the flow's extracted timing
after the eco stage. Run 6 added the margin M5 pairs (ruston_slc_ir.rst)
and gives the flow's extracted timing. Line run 3 and top run 7 are the
first layouts with the sequencer's five-cycle start term and the partition
tree's 48 ps aim, and give their whole sign-off runs. Top run 8 changed how
clock buffers join regions (ruston_slc_clock_slew.rst) and gives its slack
check alone. The clean build of commit d62be03 made line_route_clean and
top_route_clean from an empty build folder, and their whole sign-off runs
are given in the sign-off summary. Top runs 9 to 11 of placement and 9 to 14 of
routing are those of release 1.1, recorded in ruston_slc_repeaters.rst
(the repeaters, judged at placement on release 1.0's outline) and
ruston_slc_outline.rst (the outline). Their placement figures are the
flow's on estimated wires, and routed runs 9, 10, 11 and 13 give the
flow's extracted timing after the eco stage. Runs 12 and 14 give their whole
sign-off runs. Run 12's hold of +9.6 ps at FF is the sign-off figure that
the flow read as +10.7 ps, and run 14, which repairs hold to 12 ps, is
release 1.1 as the clean build made it. The partition views of these runs are
written from the sign-off extraction (partition_views.rst).
Top run 15 is release 1.1's tree routed again with the top's routed
timing on the sign-off command's extractor and hold repaired to 10 ps
(ruston_slc_extraction.rst). It gives the slack check of a sign-off run of
the parasitics, slack, clocks and electrical groups, and its DRC column
is the router's count, which the routing check of sign-off confirmed.

Line run decap is release 1.1's partition with decap cells placed after
routing in place of fill, and gives its whole sign-off run, in which
every figure equals release 1.1's (decap.rst). Top runs m9_corner, m9_phase and
m9_pads were made from the power stage on, at 4 threads, on release
1.1's floorplan with the M9 straps at three positions (ruston_slc_ir.rst,
section 5). The first two give the flow's extracted timing after the eco
stage. The third also holds the top's decap cells and gives its whole
sign-off run, which passed, as did the project's own checks on it.

Top tree runs 1 to 7 rebuild the top's clock tree on release 1.1's
placement (ruston_slc_clock_tree.rst). They give the sign-off command's
timing group alone, and run 3, which was not signed off, the flow's
extracted timing after the eco stage. Run 5 is the tree that was kept,
and its DRC and area are from a whole sign-off run of the top.

Top tree runs 8 and 10 carry that tree into the integrated flow, with the
M9 pitch, the decap cells and the top's extraction above, and give their
whole sign-off runs (ruston_slc_clock_tree.rst, section 5). Run 8 delayed
the access bus captures at the tree and was not kept, and its overflow
was not read. Run 10 balances the routed clock in the eco stage (commit
d0899b8). Run 9 between them was judged on the flow's figures alone and
has no row.

The clean build of release 1.2 (commit 891f0f0, same design as run 10)
made line_route_clean12 and top_route_clean12 from an empty build folder,
and their whole sign-off runs are given in the sign-off summary.

ECO runs 1 to 4 apply the pilot-only tracking change to release 1.2's
routed partition (eco_pilot.rst). Runs 1 and 4 give the sign-off
command's slack, electrical, frozen and equiv checks on the ECO'd layout,
run 2 the stage's own extraction, and run 3 stopped on shorts in the
router's check. Run 4 is the stage that was kept. The clean build of
release 1.3 (commit cdaf384) made release 1.2's layouts again and then
line_eco_clean13 and top_eco_clean13 from an empty build folder. The
top's row is release 1.2's database with the ECO'd partition, and both
rows give their whole sign-off runs (sign-off summary). The clean build of
commit fb67fba, which changes only the hints of the ECO's equivalence
proof, made line_eco_clean14 and top_eco_clean14 the same way, with every
DEF, netlist and sign-off figure equal to the clean13 rows'.

The runs of release 2.0 are timed at the 1.1 GHz grade's 0.909 ns. Line
run trial_1100 and top run trial_1100 are the trial of the RTL of commit
6d80b09 (make trial), with ideal clocks on each placed level, and the
partition's trial is also the area run e1. Line runs e3 (no data slew
limit) and e4 (the placer's repairs not kept, commit 837b1f5) were
stopped after placement. These runs are recorded in grade_1100_trial.rst,
and their cell areas, which include the taps, are given there. Top run
1100_1 is the first top at 1.1 GHz, whose partial sign-off run failed
the electrical check at SS and whose boundary clocks failed the
project's check. Top run 1100_2 is the tree and eco stage of commit
c3036c8, with the flow's extracted timing after the eco stage and the
router's DRC count (grade_1100_clock_tree.rst, grade_1100_hold.rst).
The development build of commit efc59f2, which holds that top, made
line_dev_1100 and top_dev_1100, and their rows give the whole sign-off
runs of the 1.1 GHz configurations. The same layouts read +77.2 ps in
the partition and +54.2 ps at the top at 1.0 GHz. Both runs failed the
record check, and the top's run the levels check, as given in the
specification, section 12.5. The overflow of these runs was not read.
The clean build of commit 26536cb made line_clean20_1100 and
top_clean20_1100 from an empty build folder with make signoff
SIGNOFF_FLAGS=--record. Its final DEFs are byte for byte those of the
development build, and all four configurations gave SIGNOFF PASS, with
every own check passing at both grades (signoff_summary.rst).

2. Analyses
===========

Analyses of finished layouts that decided something are listed below.
Drops are the worst of VDD and VSS at TT (0.70 V), with the workload's
activity.

===============  ==========  =====================================  ==========  ===========  ==========  ========
Run              Layouts     Macro power                            Partition   Top, blocks  Top, flat   Record
===============  ==========  =====================================  ==========  ===========  ==========  ========
ir_pair_1        1e77c2c     pair at 3 mW, OpenROAD's solver        0.204%      1.096%       0.846%      (1)
ir_pair_2        1e77c2c     pair at 3 mW                           0.272%      0.974%       0.993%      (1)
ir_pair_all      1e77c2c     all 96 macros at 3 mW                  0.272%      1.221%       1.180%      (1)
ir_pair_case     1e77c2c     all 96 macros at 12 mW (failing case)  0.749%      3.362%       3.943%      (1)
===============  ==========  =====================================  ==========  ===========  ==========  ========

(1) ir_enabled_pair.rst. The pair is gain macro 0 with history macro 2 in
every partition, the other macros at the fakeram model's leakage. Run
ir_pair_2 is the project check ``own-ir-pair`` on the router's solver, and
ir_pair_case its failing case.

The runs that placed the spare cells of release 2.1 are given below. Each
is a layout run of the development build on release 2.0's netlists,
judged by the floorplan check (partition) or the top's density report and
sign-off's placement check (top).

=====  ==========  =======================================  ===============================  ======
Run    Level       Change                                   Result                           Record
=====  ==========  =======================================  ===============================  ======
p1     slc_line    spares after global placement, stripe    band 65.28% placed, over 65%     (2)
                   sites at 40.6 and 38.9 um
p2     slc_line    spares before global placement           band 65.79%                      (2)
p3     slc_line    band capped at 60 to 80% by a partial    band 58.7 to 60.5%, column 70.0  (2)
                   blockage                                 to 76.9%
p4     slc_line    stripe sites at 39.2 and 37.5 um         band 64.94%                      (2)
p5     slc_line    p4 with the spare flops kept from        band 65.22%                      (2)
                   repair at placement
p6     slc_line    p5 with spares before global placement   band 65.29%                      (2)
p7     slc_line    stripe sites at 39.2 and 21.0 um         band 64.87%, kept                (2)
r1     slc_line    first routed partition with spares       clock slew 64.9 ps at the eco    (2)
                                                            stage; 48.8 ps with 50 um tree
                                                            wires
t1     ruston_slc  first top with spares                    two cells in two regions, west   (2)
                                                            margin 62.5%
t2     ruston_slc  north strip cut back to the margins      west margin 65.5%                (2)
t3     ruston_slc  t2 with the margin clusters in the       west margin 65.8%                (2)
                   channels
t4     ruston_slc  corners' free sites blocked              west 63.9%, east 63.0%, kept     (2)
b1     ruston_slc  t4, eco stage as release 2.0             boundary clocks over at SS, FF   (2)
b2     ruston_slc  no spares in the row channels            boundary clocks over at SS       (2)
b3     ruston_slc  no spares                                boundary clocks within           (2)
b4     ruston_slc  eco stage sizes each margin's taps       boundary clocks over, 2 to 6 ps  (2)
                                                            less
b5     ruston_slc  b4 with a buffer in front of each west   SS credits, merges, ready over   (2)
                   margin tap                               by 2.3 to 3.0 ps; FF within
b6     ruston_slc  b5 with the east margin's leaves sized   as b5, release 2.1 at 1ec0ecd;   (2)
                                                            clk_cfg -12.4 ps at FF
b7     ruston_slc  eco stage measures margins on their      SS ingress +11.9 ps over         (2)
                   interface registers, sizes the buffers
                   above their taps
b8     ruston_slc  b7 with the partitions' latencies at     eco estimates within 1 ps of     (2)
                   the pins' slew                           the check from here on
b9     ruston_slc  b8 without the reset pipeline's          estimates ingress +8.1, credits  (2)
                   buffers, early margins sized too         +8.0 ps at SS
b10    ruston_slc  b9 judged on each margin's worse class,  every class within 4.1 ps,       (2)
                   interface taps, clk_cfg chain last       clk_cfg +8.5/-8.9 ps, kept
=====  ==========  =======================================  ===============================  ======

(2) spare_placement.rst.

The runs of release 2.2 are given below. The scratch runs were laid out
from the repaired sources in folders of their own before the release
runs, and the release runs are clean builds from a fresh clone. Setup is
at SS and hold at FF in sign-off's timing group, at the grade named.

===========  ==========  ==========================================  ==================================  ======
Run          Level       Change                                      Result                              Record
===========  ==========  ==========================================  ==================================  ======
s1           ruston_slc  port gates, on release 2.1's partition      1.1 GHz setup +60.3, hold +7.1 ps   (3)
                                                                     (eq_data[75]); crossings pass
s2           ruston_slc  s1, eco stage reads its constraints again   hold +12.0 ps                       (3)
                         before hold repair
s3           slc_line    repaired update, hold repaired to 10 ps     1.1 GHz setup +29.5, hold +9.9 ps   (3)
clean23      both        first release run, commit 6399cff           partition SIGNOFF PASS; top         (3)
                                                                     placement FAIL (regions overlap);
                                                                     start utilization 59.92% in CI
clean24      both        release run, commit 832a3d5                 SIGNOFF PASS on all four; reset     (3)
                                                                     class +12.6 ps at SS; partition
                                                                     hold +9.5 ps
===========  ==========  ==========================================  ==================================  ======

(3) release_2_2.rst.

The runs of release 2.3 are given below. The r runs changed one stage in
a working build and read its report, or sign-off's timing groups alone;
the clean runs are builds from a fresh clone. Setup is at SS and hold at
FF, at 1.0 GHz unless named.

===========  ==========  ==========================================  ==================================  ======
Run          Level       Change                                      Result                              Record
===========  ==========  ==========================================  ==================================  ======
r1           slc_line    eco stage reads its constraints on the      sign-off's timing groups: hold      (4)
                         extracted tree, hold repaired to 11 ps      +13.4 ps, setup +72.3 ps
r2           slc_line    r1 with hold repaired to 12 ps, from the    hold +14.0 ps, setup +62.3 ps       (4)
                         clock tree stage on
r3           ruston_slc  eco stage buffers the reset pipeline's      reset class -6.6 ps (SS), -1.6 ps   (4)
                         clocks (LVT), on release 2.2's routed top   (FF), estimate
r4           ruston_slc  r3 with the SLVT buffers offered            -3.5 ps (SS), -0.5 ps (FF)          (4)
clean25      both        commit 3e6351d                              SIGNOFF PASS on all four, own       (4)
                                                                     checks pass; west margin 65.9%,
                                                                     clk_cfg -14.3 ps at FF
r5           ruston_slc  route stage reads its constraints on the    west margin 64.8%; clk_cfg          (4)
                         global routes                               -14.8 ps at FF
r6           ruston_slc  r5 with a clk_cfg chain cell added          clk_cfg +7.8 / -8.6 ps              (4)
clean26      both        commit dc33603                              ruston_slc electrical FAIL, six     (4)
                                                                     pins 167 to 194 ps; stopped
r7           ruston_slc  eco stage repairs slew on its final         electrical and slack groups pass,   (4)
                         routes                                      setup +83.0, hold +12.0 ps
clean27      both        release run, commit 0684029                 SIGNOFF PASS on all four, own       (4)
                                                                     checks pass at both grades
===========  ==========  ==========================================  ==================================  ======

(4) release_2_3.rst.

The run below signed off release 2.3's design with the top-level
testbench that checks the port gates from each fall of a reset port. It
is a clean build from a fresh clone, whose final DEFs and netlists are
byte for byte clean27's.

===========  ==========  ==========================================  ==================================  ======
Run          Level       Change                                      Result                              Record
===========  ==========  ==========================================  ==================================  ======
clean28      both        release run, commit eb9d45a, testbench      SIGNOFF PASS on all four, own       (5)
                         with the port gate check                    checks pass at both grades; no
                                                                     surviving mutant
===========  ==========  ==========================================  ==================================  ======

(5) testbench_port_gates.rst.
