.. ===========================================================================
.. testbench_port_gates.rst: sign-off with the testbench's port gate check
.. ===========================================================================

=================================================
Ruston-SLC sign-off with the port gate check
=================================================

1. Change
=========

The top-level testbench gained a section, "Port gates", that checks the
port gates of the specification, section 5.2, from each fall of a reset
port (specification, section 10.2). At each rising edge of clk_core from
0.6 ns after a fall of rst_core_n, and of clk_cfg from 0.7 ns after a
fall of rst_cfg_n, while the port is still low, eq_ready, dec_valid and
rpt_valid (clk_core) or axi_awready, axi_wready, axi_arready, axi_bvalid
and axi_rvalid (clk_cfg) must be 0. Commit eb9d45a holds that testbench
and no other change to the design, its constraints or its layout
scripts. The testbench it replaces did not look at these outputs while a
reset began, and sign-off's mutant check kept mutant 17 at the top,
u_cfg_port_gate.open_q never reset (rst_port_gate.sv, line 40), in the
runs of releases 2.2 and 2.3.

2. Run, commit eb9d45a
======================

A fresh clone of commit eb9d45a, with an empty build folder and the
locked copies beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` in
/var/cache/clean28 and exited 0 after 6,923 s. The four release runs,
the commands of ``make release``, were started by hand in the same build
as soon as the runs that each reads were written, so up to three
sign-off runs, and a CI run for part of the time, shared the machine.
The final DEFs and netlists of both levels are byte for byte those of
the clean build of commit 0684029 (run record Ruston-SLC release 2.3
layout, section 5). The GDS files are the same size and differ only in
the dates of their library and structure records, by a comparison of
every record.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first four lines are the whole runs' and the last four the release
runs'. Every own check passed at both grades and the hand-off views
passed their checks. The wall time of each step is given below
(build/signoff_times.txt of that build), with the release runs.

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

The run's figures equal those of the clean build of commit 0684029:
``--record`` left runs/signoff.csv and the committed pictures unchanged,
and the own checks printed the same boundary, flat timing and hand-off
comparison lines (flat hold at FF +10.9 ps, reset class -4.9 ps at SS and
-0.2 ps at FF, COMPARE PASS at SS, TT and FF under both grades).

3. Testbench, gate simulation and mutants at the top
====================================================

The figures below are those of the whole run of ruston_slc, beside the
clean build of commit 0684029, which ran the testbench before the
change.

============================================  ===============  ===============
Check                                         0684029          eb9d45a
============================================  ===============  ===============
Bench runs passing on the RTL                 12 of 12         12 of 12
Gate simulation, synthesized and final        24 of 24, from   24 of 24, from
netlists                                      4 starts each    4 starts each
Mutants over all modules caught               29 of 30         30 of 30
Mutants in control logic caught               20 of 20         20 of 20
Mutant 17 (u_cfg_port_gate.open_q never       survived         caught by
reset)                                                         resets, seed 1
============================================  ===============  ===============

Both runs set one mutant aside by rule and found one proved equivalent.
Six of the mutants counted as caught in the build of commit 0684029 had
hung, their runs stopped at the time-out; none hung in the new build.
The run of mutant 17 in the new build failed as below (the mutant
check's log of that run).

.. code-block:: text

   ERROR 47098000 ns cycle 47098: awready 1 wready 1 arready 0 bvalid 0 rvalid 0 2.500 ns after rst_cfg_n fell
   ERROR 47682000 ns cycle 47682: awready 0 wready 0 arready 0 bvalid 0 rvalid 1 2.500 ns after rst_cfg_n fell
   ERROR 47722000 ns cycle 47722: awready 0 wready 0 arready 0 bvalid 1 rvalid 0 2.500 ns after rst_cfg_n fell
   ERROR 48836000 ns cycle 48836: awready 0 wready 0 arready 0 bvalid 1 rvalid 0 2.500 ns after rst_cfg_n fell
   BENCH FAIL

The partition's configurations run the same testbench, with the
partition standing as u_line0. Their mutant checks caught 30 of 30 and
20 of 20, with two mutants set aside in each draw, in both builds.

4. Not checked
==============

The check samples the outputs at clock edges from 0.6 or 0.7 ns after
the fall, so it does not measure when each output falls, nor time the
path from the reset port to the outputs, which sign-off's timer does
not follow. The figures of 0.59 and 0.67 ns at SS in the specification,
section 5.2, are those of release 2.2's layout, measured in the router's
timer.
