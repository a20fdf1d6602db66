.. ===========================================================================
.. bench_seeds.rst: every top-level testbench run at seeds 1 to 12
.. ===========================================================================

================================
Ruston-SLC testbench seed sweep
================================

1. Runs
=======

Every run of the top-level testbench was started at seeds 1 to 12, first
on the RTL before commit e7ad577 and then on the RTL of that commit. These
are the nine runs that design.json lists (resets is listed
there twice, at seeds 1 and 2, which gives its ten entries), the new
row_wait run, which is listed there too, and the new arrival run, which
was not listed at first. The simulator was Verilator 5.046, with the RTL of design.json,
the two model files under tb/models and the testbench files, compiled
once with --binary --timing --assert. Each run was started as::

    build/rate/obj/Vruston_slc_tb +test=NAME +seed=N +verilator+seed+N

two at a time, and passed when it exited with 0 and printed BENCH PASS.
The wall time is that of the simulation alone. The compile took about 2.5
minutes.

The message of commit 5d07871 says that all ten runs passed at seeds 1
to 12. That overstated it: only five runs had been run at those seeds.
This record is the run of every testbench run at seeds 1 to 12.

2. Results before the change
============================

These results were measured on the RTL before commit e7ad577 and are kept
as its record. The table below gives the outcome of each run over the
twelve seeds.

============  ===========  =================  ==============
Run           Passed       Wall time (s)      Total (s)
============  ===========  =================  ==============
workload      12 of 12     0.24 to 0.38       3.4
tables        12 of 12     0.34 to 0.57       5.0
backpressure  12 of 12     0.21 to 0.36       3.2
hazards       12 of 12     0.45 to 0.75       6.2
loadings      12 of 12     1.26 to 2.51       19.4
ingress       12 of 12     0.21 to 0.37       3.0
sync          12 of 12     0.46 to 0.67       6.2
correction    12 of 12     0.80 to 1.07       10.3
resets        12 of 12     0.68 to 1.04       9.7
row_wait      12 of 12     0.46 to 0.84       6.9
arrival       0 of 12      0.42 to 0.63       5.7
============  ===========  =================  ==============

The arrival run fails at every seed, and only on its rate checks: with a
new order of the lines in every group of four beats the lines settle at
one tone every five cycles (5000 to 5008 millicycles) in at least one of
its two irregular patterns at every seed. No decision or sample differed from
the reference model. The cause and the figures are in the run record
"Ruston-SLC arrival rate". The run stays out of design.json until the
design is changed, since it fails on the present RTL.

The sign-off command's bench check was run with row_wait added, as
``signoff run signoff/ruston_slc.toml --only design,bench``, and gave::

    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        15 of 15 items passed, 76 s
    SIGNOFF PARTIAL ruston_slc (not signed off): 2 passed; not run: ...

With arrival added as well, the bench check gave::

    FAIL  bench        14 of 15 items passed, 71 s
            fail run/test=arrival: BENCH FAIL, after: ERROR 19768000 ns
            cycle 19768: shuffled lines: line 0 takes 5000 millicycles a tone

3. Results with the change
==========================

Commit e7ad577 adds a start term to the sequencer so that no tone starts
five cycles after the last one (Ruston-SLC arrival rate, section 4). The
sweep was repeated on the RTL of that commit, compiled and started in the
same way from build/seqfix, four runs at a time. The compile took about
2.5 minutes. The table below gives the outcome of each run over the
twelve seeds.

============  ===========  =================  ==============
Run           Passed       Wall time (s)      Total (s)
============  ===========  =================  ==============
workload      12 of 12     0.24 to 0.42       3.7
tables        12 of 12     0.35 to 0.55       4.8
backpressure  12 of 12     0.21 to 0.26       2.8
hazards       12 of 12     0.45 to 0.72       6.1
loadings      12 of 12     1.31 to 1.71       16.9
ingress       12 of 12     0.21 to 0.34       3.0
sync          12 of 12     0.47 to 0.64       6.1
correction    12 of 12     0.82 to 1.25       10.9
resets        12 of 12     0.72 to 1.10       10.1
row_wait      12 of 12     0.50 to 0.79       7.5
arrival       12 of 12     0.42 to 0.65       6.1
============  ===========  =================  ==============

Every run passes at every seed, and no log holds an ERROR line. The
arrival run holds every line at 4000 millicycles in its three patterns
that meet the arrival rules. The arrival run was then added to
design.json after row_wait and to the partition's bench list, whose other
ten runs all pass on the RTL before commit e7ad577, with the arrival run
failing on it at seed 1. The sign-off command gave the lines below with
``--only design,bench,coverage``::

    ruston_slc
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 79 s

    slc_line
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        14 of 14 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 68 s

The mutants check, run alone for each level, gave the scores below. No
mutant of either draw fell on the new start term.

==========  ====================  ====================  =======
Level       All modules           Control logic         Time
==========  ====================  ====================  =======
ruston_slc  30 of 30 (bar 85%)    20 of 20 (bar 70%)    388 s
slc_line    30 of 30 (bar 85%)    20 of 20 (bar 70%)    117 s
==========  ====================  ====================  =======

4. Not run
==========

The sweep was made in Verilator only. The four-state simulator, the
random start state and the netlists were not part of it. Coverage and
mutants were run on the RTL of commit e7ad577 only.
