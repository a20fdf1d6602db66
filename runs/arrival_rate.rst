.. ===========================================================================
.. arrival_rate.rst: tone rate under irregular arrival orders
.. ===========================================================================

==========================
Ruston-SLC arrival rate
==========================

1. Condition
============

The Ruston-SLC interface, section 2.1, gives the arrival rules under which
every line is meant to start one tone every four cycles: one tone of every
line in each group of four beats, tone order free, and two tones of one
gain row at least three tones apart in a line's order. The least spacing
comes from the start terms of the tone slot chart (gain row free in P1 to
P8, no tone in P9), which hold two tones of one row ten cycles apart.

2. Runs
=======

Two testbench runs drive the patterns below on all eight lines at one
beat a cycle, with dec_ready and rpt_ready at 1 and every fourth symbol a
sync symbol. Every decision and report sample is checked bit-exactly
against the reference model, and each run ends by checking that nothing
was lost and by reading back the line registers and part of both tables.

=============  ========  ===========================================  ======
Pattern        Run       Arrival                                      Rules
=============  ========  ===========================================  ======
regular        arrival   lines 2p and 2p + 1 in beat p, 400 groups    met
shuffled       arrival   a new order of the eight lines in every      met
                         group, ascending tones, 1,500 groups
spacing3       arrival   shuffled lines, row pairs exactly three      met
                         tones apart, 600 groups
spacing2       row_wait  shuffled lines, row pairs two tones apart    not met
back_to_back   row_wait  shuffled lines, one line with row pairs      not met
                         back to back, the others three apart
=============  ========  ===========================================  ======

The simulator was Verilator 5.046, built from design.json's files with
the two model files under tb/models, and each run was started as::

    build/rate/obj/Vruston_slc_tb +test=arrival +seed=N +verilator+seed+N
    build/rate/obj/Vruston_slc_tb +test=row_wait +seed=N +verilator+seed+N

for N from 1 to 12. The runs were made first on the RTL before commit
e7ad577 and again, from build/seqfix, on the RTL of that commit, which
adds the start term of section 4. The tone interval is the mean spacing
of a line's decisions at the port in millicycles, the first 32 and last
eight left out, as in the workload run. A stall cycle is a cycle in which the
testbench offers a beat and eq_ready is 0.

3. Figures before the change
============================

These figures were measured on the RTL before commit e7ad577 and are
kept as the record of the fault. The table below gives the slowest line
and the stall cycles of each pattern, as the range over seeds 1 to 12.

=============  ===================  ============  =========================
Pattern        Slowest line (mc)    Stall cycles  Seeds at 4000
=============  ===================  ============  =========================
regular        4000                 0             12 of 12
shuffled       4000 to 5003         0 to 1,487    2 of 12 (6 and 8)
spacing3       4000 to 5008         0 to 587      1 of 12 (1)
spacing2       4500 to 5008         291 to 587    none
back_to_back   7005 to 7012         1,770 to      none
                                    1,780
=============  ===================  ============  =========================

The arrival run therefore fails at every seed: the shuffled and spacing3
patterns meet the rules and still fall to one tone every five cycles on
every line. No decision or sample differed from the model and none was
lost, in either run at any seed. The row_wait run passes at every seed.
In back_to_back the waiting line reads 7005 at every seed, which is two
tones in 14 cycles (ten from a row's first tone to its partner, four to
the next tone), and every other line follows it at 7005 to 7012.

4. Cause
========

A trace of seed 1 (arrival, shuffled pattern) shows lines 0, 3 and 5
settling at one start every five cycles from cycle 12,231, lines 1, 2, 4,
6 and 7 following later, and the first stall at cycle 12,286, where line
3 has no credit left and the head beat needs it. Line 3 starts at cycles
12,268 and 12,273. At 12,277 it is ready with a tone at the head of its
buffer, but the tone started at 12,268 is in P9, so the start waits to
12,278. At 12,282 the tone of 12,273 is in P9, and so on. A start delay
of one cycle gives a spacing of five, and four cycles after that the
next start meets the P9 of the tone two before it. The pattern holds as
long as the line has a tone waiting, which it always has once it runs
slower than its arrivals, so the whole stream settles at five cycles a
tone. The start term that blocks is the write-back edge term of the tone
slot chart (Ruston-SLC tone sequencer, section 3). The ingress only
passes the stall on: queueing per line at the ingress would let the
other lines go on for a while, but the waiting line would still run at
five cycles a tone.

Two starts whose spacings add up to nine are exactly the pairs four then
five and five then four. Adding valid[5] to the start terms of line_seq
(no start five cycles after the previous one) keeps every spacing at four
or at six and more, so no start can ever fall on a P9, and a line that
has tones waiting stays on its four-cycle grid. Backlogged lines never
start five cycles apart, so the regular rate is unchanged, and an idle
line loses at most one cycle on its next start, whose gain write-back
then lands one cycle later, as after the existing P9 term. On a copy of the RTL
with that one term added, outside the repository, the arrival patterns
of the earlier single form of this run (all five patterns in one run)
gave these figures at seeds 1 to 6.

=============  ===================  ============
Pattern        Slowest line (mc)    Stall cycles
=============  ===================  ============
regular        4000                 0
shuffled       4000                 0
spacing3       4000                 0
spacing2       4500                 291
back_to_back   7005 to 7012         1,775 to 1,780
=============  ===================  ============

Commit e7ad577 makes that change in line_seq, after the RTL freeze
(Ruston-SLC specification, section 10.7).

5. Figures with the change
==========================

Both runs were repeated at seeds 1 to 12 on the RTL of commit e7ad577,
compiled as in section 2. The arrival run now passes at every seed, and
so does row_wait. No decision or sample differed from the model and
none was lost. The table below gives each pattern's figures as the
range over the twelve seeds.

=============  ===========  ===========  ============  ===============
Pattern        Slowest      Fastest      Stall cycles  Seeds at 4000
               line (mc)    line (mc)
=============  ===========  ===========  ============  ===============
regular        4000         4000         0             12 of 12
shuffled       4000         4000         0             12 of 12
spacing3       4000         4000         0             12 of 12
spacing2       4500         4500         290 to 292    none
back_to_back   7005 to      6983 to      1,770 to      none
               7012         6998         1,781
=============  ===========  ===========  ============  ===============

In back_to_back the waiting line still reads 7005 at every seed, as
before, since its row pairs break the rules and it waits for each
write-back. The table below compares the slowest line of each pattern
before and after the change, over seeds 1 to 12.

=============  =======  ===================  ===================
Pattern        Rules    Before e7ad577 (mc)  After e7ad577 (mc)
=============  =======  ===================  ===================
regular        met      4000                 4000
shuffled       met      4000 to 5003         4000
spacing3       met      4000 to 5008         4000
spacing2       not met  4500 to 5008         4500
back_to_back   not met  7005 to 7012         7005 to 7012
=============  =======  ===================  ===================

The arrival run was then added to design.json, and the sign-off
command's bench check on the top gave::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 79 s

6. Not checked
==============

The runs were made in Verilator only, not in the four-state simulator or
on a netlist. No layout of either level has been made from the RTL of
commit e7ad577, so the change is not yet in any netlist, timing or
equivalence result. Patterns with both slots of a beat on one line, with
empty or half beats, with output backpressure or with table accesses
during the traffic were not part of these runs (the ingress,
backpressure and sync runs cover them for loss and bit-exactness). The
interval is measured at the decision port, not at the partitions'
starts.
