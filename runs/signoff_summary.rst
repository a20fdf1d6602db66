.. ===========================================================================
.. signoff_summary.rst: whole sign-off runs of both levels at both grades
.. ===========================================================================

===================================
Whole sign-off runs at both grades
===================================

1. Release 2.3 with the port gate check, clean build of commit eb9d45a
======================================================================

Commit eb9d45a is release 2.3's design with the top-level testbench that
checks the port gates from each fall of a reset port. A fresh clone of
it, with an empty build folder and the locked copies beside it from the
start, ran ``make signoff SIGNOFF_FLAGS=--record`` (exit 0 after
6,923 s). The four release runs, the commands of ``make release``, were
started by hand in the same build as soon as the runs that each reads
were written, up to three sign-off runs at a time, and a CI run shared
the machine for part of the time. The wall time of each step of ``make
signoff`` is given below (build/signoff_times.txt of that build), with
the release runs; the layout stages took the rest.

=====================================================  ========
Step                                                   Wall (s)
=====================================================  ========
signoff run signoff/slc_line.toml --record             835
signoff run signoff/ruston_slc.toml --record           1,605
signoff run signoff/slc_line_1100.toml --record        1,046
signoff run signoff/ruston_slc_1100.toml --record      1,696
own checks, GRADE=1000                                 372
own checks, GRADE=1100                                 266
make handoff                                           58
records and pictures                                   36
release run, slc_line                                  1,240
release run, slc_line_1100                             1,306
release run, ruston_slc                                1,394
release run, ruston_slc_1100                           1,516
=====================================================  ========

Every configuration reached SIGNOFF PASS in both kinds of run, and every
own check passed at both grades. The final DEFs and netlists are byte for
byte those of section 2's build, the own checks printed the same lines,
and ``--record`` left runs/signoff.csv unchanged. The run record
Ruston-SLC sign-off with the port gate check gives the lines, the
testbench, gate simulation and mutant figures.

2. Release 2.3, clean build of commit 0684029
=============================================

A fresh clone of commit 0684029, with an empty build folder and the
locked copies beside it from the start, ran ``make signoff
SIGNOFF_FLAGS=--record`` (exit 0 after 8,319 s). The four release
runs, the commands of ``make release``, were started by hand in the same
build as soon as the runs that each reads were written, the two
partition runs side by side and each top run beside the rest of ``make
signoff``, so the wall times below are longer than on an idle machine.
The wall time of each step of ``make signoff`` is given below
(build/signoff_times.txt of that build), with the release runs; the
layout stages took the rest.

=====================================================  ========
Step                                                   Wall (s)
=====================================================  ========
signoff run signoff/slc_line.toml --record             820
signoff run signoff/ruston_slc.toml --record           2,141
signoff run signoff/slc_line_1100.toml --record        1,111
signoff run signoff/ruston_slc_1100.toml --record      2,256
own checks, GRADE=1000                                 439
own checks, GRADE=1100                                 374
make handoff                                           81
records and pictures                                   56
release run, slc_line                                  1,980
release run, slc_line_1100                             1,939
release run, ruston_slc                                1,875
release run, ruston_slc_1100                           2,257
=====================================================  ========

Every configuration reached SIGNOFF PASS in both kinds of run, and every
own check passed at both grades. The run record Ruston-SLC release 2.3
layout, section 5, gives the lines and the figures, and runs/signoff.csv
is this build's, which the run of section 1 left unchanged.

3. Release 2.2, clean build of commit 832a3d5
=============================================

A fresh clone of commit 832a3d5, with an empty build folder and the
locked copies beside it from the start, ran ``make signoff
SIGNOFF_FLAGS=--record`` (exit 2 after 5,181 s, from the boundary clock
check at both grades and the hand-off model comparison), then ``make
handoff`` with the hand-off scripts of commit 60866cd (exit 0 after
126 s) and ``make release`` (exit 0 after 3,158 s, SIGNOFF PASS on all
four). The wall time of each step
of ``make signoff`` is given below (build/signoff_times.txt of that
build); the layout stages took the rest.

=====================================================  ========
Step                                                   Wall (s)
=====================================================  ========
signoff run signoff/slc_line.toml --record             668
signoff run signoff/ruston_slc.toml --record           1,111
signoff run signoff/slc_line_1100.toml --record        706
signoff run signoff/ruston_slc_1100.toml --record      1,237
own checks, GRADE=1000                                 371
own checks, GRADE=1100                                 372
make handoff                                           47
records and pictures                                   45
=====================================================  ========

Every configuration reached SIGNOFF PASS. The run record Ruston-SLC
release 2.2 repairs, section 7, gives the lines and the figures of the
four runs, and runs/signoff.csv was this build's until the run of section
2 renewed it.

4. Release 2.1, clean build of commit e8deb53
=============================================

Commit e8deb53 changes the top's eco stage and the latency files that the
partition's views write, after the release run of commit 1ec0ecd (section
5) missed the boundary clocks at SS. A fresh clone of commit e8deb53, with
an empty build folder and the locked copies beside it from the start, ran
``make signoff SIGNOFF_FLAGS=--record`` (exit 0 after 6,253 s) and then
``make release`` (exit 0 after 2,973 s, the two grades of a level side by side). The wall time of each step of ``make
signoff`` is given below (build/signoff_times.txt of that build); the
layout stages took the rest.

=====================================================  ========
Step                                                   Wall (s)
=====================================================  ========
signoff run signoff/slc_line.toml --record             1,183
signoff run signoff/ruston_slc.toml --record           1,285
signoff run signoff/slc_line_1100.toml --record        956
signoff run signoff/ruston_slc_1100.toml --record      1,308
own checks, GRADE=1000                                 437
own checks, GRADE=1100                                 372
make handoff                                           75
records and pictures                                   46
=====================================================  ========

Every configuration reached SIGNOFF PASS and every own check passed at
both grades. The lines below are taken from the log of that build (the
boundary lines of the 1.0 GHz grade; the 1.1 GHz grade's are the same,
since both time one layout).

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BOUNDARY PASS SS func ingress  in   2912 paths, mean +4.1 ps (limit 10), worst +24.0 ps (limit 30)
   BOUNDARY PASS SS func reset    in   1672 paths, mean +3.8 ps (limit 10), worst +26.8 ps (limit 30)
   FLAT PASS SS setup flat +0.0463 ns (at least +0.0000), top on views +0.0538 ns, partition alone +0.0711 ns
   FLAT PASS FF hold  flat +0.0118 ns (at least +0.0100), top on views +0.0110 ns, partition alone +0.0123 ns
   FLAT PASS SS setup flat +0.0053 ns (at least +0.0000), top on views +0.0128 ns, partition alone +0.0291 ns
   SPARES PASS slc_line bound     worst u_in.entry_data\[3\]\[39\]$_DFFE_PP_, 33.43 um from spare_s3a_ff0 (bound 36.0 um, 1529 registers)

The third FLAT line is the 1.1 GHz grade's. The release runs, each in its
own folder, gave the lines below.

.. code-block:: text

   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four runs are given below.

=================  ========  ========  ========  ==========  ========  ========
Configuration      Setup     Hold      Power     Cell area   IR at TT  Placed
                   (ps)      (ps)      (mW)      (um2)       (%)       cells
=================  ========  ========  ========  ==========  ========  ========
slc_line           +71.1     +12.3     10.98     3,511.5     0.194     27,281
ruston_slc         +53.8     +11.0     94.68     2,786.9     1.073     18,169
slc_line_1100      +29.1     +12.3     11.91     3,511.5     0.214     27,281
ruston_slc_1100    +12.8     +11.0     102.79    2,786.9     1.164     18,169
=================  ========  ========  ========  ==========  ========  ========

The final DEFs of both levels are byte for byte those of the development
build of commit e8deb53, and runs/signoff.csv was this build's until the
run of section 3 renewed it. The partition's DEF is also that of section
5's build.

5. Release 2.1, first release run, clean build of commit 1ec0ecd
================================================================

Release 2.1 adds spare cells to both levels of release 2.0. A fresh clone
of commit 1ec0ecd, with an empty build folder and the locked copies beside
it from the start, ran ``make signoff SIGNOFF_FLAGS=--record`` (exit 2
after 4,899 s) and then ``make release`` (exit 0 after 2,728 s, the two grades of a level side by side). The wall time of each
step of ``make signoff`` is given below.

=====================================================  ========
Step                                                   Wall (s)
=====================================================  ========
signoff run signoff/slc_line.toml --record             705
signoff run signoff/ruston_slc.toml --record           1,003
signoff run signoff/slc_line_1100.toml --record        807
signoff run signoff/ruston_slc_1100.toml --record      1,167
own checks, GRADE=1000                                 414
own checks, GRADE=1100                                 325
make handoff                                           58
records and pictures                                   37
=====================================================  ========

Every configuration reached SIGNOFF PASS. ``make signoff`` exited 2
because the project's boundary clock check failed at both grades, the
only own check that failed. The lines below are taken from the log of
that build.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BOUNDARY FAIL SS func credits  out  8 paths,    mean +12.4 ps (limit 10), worst +15.5 ps (limit 30)
   BOUNDARY FAIL SS func merges   out  2296 paths, mean +12.3 ps (limit 10), worst +28.1 ps (limit 30)
   BOUNDARY FAIL SS func ready    in   552 paths,  mean -13.0 ps (limit 10), worst -18.7 ps (limit 30)
   own-signoff: own-boundary-clocks failed
   FLAT PASS SS setup flat +0.0542 ns (at least +0.0000), top on views +0.0600 ns, partition alone +0.0711 ns
   FLAT PASS FF hold  flat +0.0123 ns (at least +0.0100), top on views +0.0107 ns, partition alone +0.0123 ns
   SPARES PASS slc_line bound     worst u_in.entry_data\[3\]\[39\]$_DFFE_PP_, 33.43 um from spare_s3a_ff0 (bound 36.0 um, 1529 registers)

The release runs, each in its own folder, gave the lines below.

.. code-block:: text

   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four runs are given below.

=================  ========  ========  ========  ==========  ========  ========
Configuration      Setup     Hold      Power     Cell area   IR at TT  Placed
                   (ps)      (ps)      (mW)      (um2)       (%)       cells
=================  ========  ========  ========  ==========  ========  ========
slc_line           +71.1     +12.3     10.98     3,511.5     0.194     27,281
ruston_slc         +60.0     +10.7     94.78     2,790.8     1.073     18,209
slc_line_1100      +29.1     +12.3     11.91     3,511.5     0.214     27,281
ruston_slc_1100    +19.1     +10.7     102.89    2,790.8     1.164     18,209
=================  ========  ========  ========  ==========  ========  ========

The final DEFs of both levels are byte for byte those of the development
build of commit f1cd203. runs/signoff.csv was this build's until the run
of section 4 renewed it.

6. Release 2.0, development build of commit efc59f2
===================================================

Release 2.0 builds one layout of each level to the 1.1 GHz grade's
constraints and signs it off at both grades, in four configurations:
slc_line and ruston_slc at 1.0 GHz, slc_line_1100 and ruston_slc_1100 at
1.1 GHz. In the development build of commit efc59f2 the sign-off command
ran whole on each of them, the partition before its top, with the two
grades side by side. The project's own checks then ran at each grade
(``make own-signoff GRADE=1000`` and ``GRADE=1100``), and ``make
handoff`` wrote and checked the views of both grades. Its runs were
made without --record, so it is not the release run. The wall time of
each run is given below.

==================  ========  ========
Configuration       Grade     Wall (s)
==================  ========  ========
slc_line            1.0 GHz   830
ruston_slc          1.0 GHz   1,916
slc_line_1100       1.1 GHz   854
ruston_slc_1100     1.1 GHz   1,899
==================  ========  ========

7. Verdicts
===========

No configuration gives SIGNOFF PASS in this build. Every check passed
except record, which compares the figures with runs/signoff.csv and
needs the release run's --record: the file holds no rows of the 1.1 GHz
configurations and none of the pilot run's figures, and the 1.0 GHz rows
are release 1.3's. The top's levels check fails only because it reads
its partition's report, which says FAIL for that reason. The lines below
are taken from the logs of the four runs in the development build.

.. code-block:: text

   slc_line (development build of efc59f2)
   PASS  slack        36 of 36 items passed, 140 s
   PASS  ir           2 of 2 items passed, 823 s
   FAIL  record       41 of 45 items passed, 0 s
           fail setup_slack_ns: 0.077175, recorded as 0.049232 (within 0.02)
   SIGNOFF FAIL slc_line (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

   ruston_slc (development build of efc59f2)
   PASS  slack        36 of 36 items passed, 72 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail slc_line: build/signoff/slc_line/report.json says FAIL
   FAIL  record       54 of 57 items passed, 0 s
   SIGNOFF FAIL ruston_slc (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

   slc_line_1100 (development build of efc59f2)
   PASS  slack        36 of 36 items passed, 138 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL slc_line_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

   ruston_slc_1100 (development build of efc59f2)
   FAIL  levels       0 of 1 items passed, 0 s
           fail slc_line: build/signoff/slc_line_1100/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ruston_slc_1100: run once with --record, and commit it
   SIGNOFF FAIL ruston_slc_1100 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

8. Figures
==========

The main figures of the four runs are given below. The two grades of a
level read the same netlist, DEF and GDS, so the layout's figures agree
between them and only timing, power and IR differ.

================================  ==============  ==============  ==============  ==============
Figure                            slc_line        slc_line_1100   ruston_slc      ruston_slc_1100
================================  ==============  ==============  ==============  ==============
clk_core period                   1.000 ns        0.909 ns        1.000 ns        0.909 ns
Setup slack, func SS              +77.2 ps        +24.5 ps        +54.2 ps        +13.3 ps
Setup slack, func TT / FF         +168.5 /        +132.1 /        +144.8 /        +103.9 /
                                  +214.3 ps       +177.9 ps       +198.2 ps       +157.3 ps
Hold slack, func FF               +12.8 ps        +12.8 ps        +12.1 ps        +12.1 ps
Setup slack, shift SS             +7,502 ps       +7,502 ps       +895.1 ps       +804.1 ps
Hold slack, shift FF              +12.8 ps        +12.8 ps        +12.1 ps        +12.1 ps
Clock skew / port skew at SS      20.9 / 8.3 ps   20.9 / 8.3 ps   19.1 / 8.8 ps   19.1 / 8.8 ps
Clock-pin slew at TT, worst       35.0 ps         35.0 ps         18.0 ps         18.0 ps
Data slew at SS, worst            104.6 ps        104.6 ps        137.3 ps        137.3 ps
Static IR drop, worst rail        0.212%          0.232%          1.058%          1.147%
Power at TT, workload             10.822 mW       11.737 mW       93.746 mW       101.766 mW
Cells in files.synth              21,653          21,653          10,596          10,596
Placed cells                      27,305          27,305          17,765          17,765
Cell area                         3,474.2 um2     3,474.2 um2     2,744.0 um2     2,744.0 um2
Wire length                       218,604 um      218,604 um      420,043 um      420,043 um
Die area                          14,224 um2      14,224 um2      143,563 um2     143,563 um2
Coverage, lines / branches        100% / 100%     100% / 100%     99.7% / 99.5%   99.7% / 99.5%
Mutants, all / control            100% / 100%     100% / 100%     100% / 100%     100% / 100%
Tone interval, workload           4,000           4,000           4,000           4,000
                                  millicycles     millicycles     millicycles     millicycles
================================  ==============  ==============  ==============  ==============

Each top counts its partitions with the power of its own grade's
partition run (10.82 and 11.74 mW). Power and IR rest on the fakeram's
typical-only abstract view and are estimates. DRC ran on sampled windows
(36 of 156 in the partition, 292 of 1,458 at the top), the kit has no
antenna rules, and LVS traces the GDS's metal to the cells' pins with
the fakeram as a black box.

9. Own checks
=============

The project's own checks ran at each grade on the same layouts, the
1.0 GHz grade's into build/own and the 1.1 GHz grade's into
build/own_1100. Both runs exited 2, because own-ir-pair failed. Every
other check failed on its case first and then passed, with the results
below.

=======================  ==========================  ==========================
Check                    1.0 GHz                     1.1 GHz
=======================  ==========================  ==========================
Scan shift               slc_line 4 chains, 1,936    the same
                         flops; ruston_slc 9
                         chains, 18,340 flops
Four-state reset         62 control outputs known,   the same
                         RTL and netlist
SLVT share               29.8% slc_line, 11.4%       the same
                         ruston_slc (limit 35%)
Floorplan                start 56.30%, placed        the same
                         62.2%, routed 65.0%
Channels                 10 channels, widest         the same
                         9.936 um (limit 10 um)
Latencies                write-back 13, decision to  the same
                         k+2's read 6, update
                         written after 2
Flat timing              setup +55.8 ps at SS, hold  setup +14.8 ps at SS, hold
                         +12.1 ps at FF              +12.1 ps at FF
Ready paths, flat        +55.8 ps at SS              +14.8 ps at SS
Partition port groups    26 within 2.0 ps or 1%, 2   the same
                         explained
Boundary clocks          SS and FF, every class      the same
                         within, largest mean
                         5.3 ps, worst path
                         +18.2 ps
Clock slew               worst 51.9 ps at SS, 43.1   the same
                         ps at TT, 41.2 ps at FF
Enabled macro pair IR    FAIL at efc59f2             FAIL at efc59f2
No 256x128 macro         none                        none
=======================  ==========================  ==========================

own-ir-pair stopped at its failing case at both grades. The case must
fail the partition's share and the top's, and it failed only the
partition's, because the script could not read the top's supply
sources. The lines below are from the 1.0 GHz run, and the 1.1 GHz run
printed the same.

.. code-block:: text

   IRPAIR FAIL slc_line: 0.749 % against 0.5 % (all, VSS)
   IRPAIR FAIL ruston_slc: no sources.VDD in signoff/ruston_slc.toml
   own-ir-pair: the check passed 12 mW on every macro
   own-signoff: own-ir-pair failed

The script read the sources from signoff/ruston_slc.toml alone, and
they now stand in signoff/ruston_slc.shared.toml, which that file
includes. Commit 6de1c17 makes the script read the included files as
well, and own-ir-pair was run again with it at each grade on the same
build. The case failed at both levels (top
2.717% and 2.722% against 1.5%), and the check then passed with the
figures below, at 3 mW on each enabled macro at 1.0 GHz and 3.3 mW at
1.1 GHz.

==================  ==========  ==========  =====
Drop, worst rail    1.0 GHz     1.1 GHz     Limit
==================  ==========  ==========  =====
Partition           0.288%      0.316%      0.5%
Top                 0.488%      0.535%      1.5%
Sum of both levels  0.776%      0.851%      2.0%
Top, flat           0.624%      0.685%      2.0%
==================  ==========  ==========  =====

10. Release 2.0, clean build
============================

A clean build of commit efc59f2 from a fresh clone was started with
``make signoff SIGNOFF_FLAGS=--record`` and terminated after 775 s
(exit 143), during the partition's first whole sign-off run, because
own-ir-pair would have failed at that commit. The release run is the
clean build of commit 26536cb, which adds the corrected pair script, the
IR record at SS and the partition's shared settings with their scan
section listed once. It was made in a fresh clone with an empty build
folder. ``make signoff SIGNOFF_FLAGS=--record`` exited 0 after 4,547 s
at 8 threads, with a CI run on the machine beside it for 19 minutes.
The time of each step is given below, from the build's own table.

====================================================  ========
Step                                                  Wall (s)
====================================================  ========
signoff run signoff/slc_line.toml --record            861
signoff run signoff/ruston_slc.toml --record          1,023
signoff run signoff/slc_line_1100.toml --record       662
signoff run signoff/ruston_slc_1100.toml --record     1,009
own checks, eco case and partition checks at 1.0 GHz  320
own checks, eco case and partition checks at 1.1 GHz  275
make handoff                                          42
record reports and routed pictures                    46
====================================================  ========

The final DEFs of both levels are byte for byte those of the development
build, and every figure of sections 7 and 8 came out the same, the pair
figures of the corrected script included. The verdicts are below. In
runs made with --record the sign-off command lists the lock and record
checks as not applicable, and ``make release`` makes both.

.. code-block:: text

   SIGNOFF PASS slc_line: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both top runs passed their levels check on their own grade's partition
report. runs/signoff.csv is that build's, committed unchanged.

``make release`` then ran the four configurations with --release in the
same build and exited 0 after 3,569 s, each against runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check of the first two compared nothing and read not
applicable, because the locked copies that it reads were not yet beside
the clone when they started. They were put in place before the 1.1 GHz
runs, whose lock check passed (3 of 3 items), and a lock-only run of
slc_line and ruston_slc in the same clone then passed as well.

11. Earlier releases
====================

Release 1.3, commit fb67fba, was signed off in a clean build: ``make
signoff SIGNOFF_FLAGS=--record`` exited 0 after 4,581 s, and ``make
release`` after 3,255 s, with SIGNOFF PASS on slc_line, ruston_slc,
slc_line_eco and ruston_slc_eco and every own check passing. Its release
runs ended as below.

.. code-block:: text

   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slc_line_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main figures at SS and FF were setup +49.0 ps and hold +10.9 ps in
the ECO'd partition, setup +54.8 ps and hold +10.7 ps at the top, and
flat setup +48.7 ps and hold +2.8 ps. This file at commit 779b7d5 gives
them all. Release 1.2 (commit 891f0f0) was signed off in its own clean
build (make signoff 1,455 s, make release 1,218 s), release 1.1 (commit
1e77c2c) in 2,029 and 1,571 s, and release 1.0 (commit d62be03) in
1,784 and 1,401 s, each with both levels passing every check.
