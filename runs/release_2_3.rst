.. ===========================================================================
.. release_2_3.rst: partition hold and reset class restored
.. ===========================================================================

==============================
Release 2.3 layout
==============================

Release 2.3 lays out release 2.2's RTL again. Release 2.2's layout had
missed two of the project's own sign-off targets that release 2.1 met:
the partition's hold at FF stood 0.5 ps under its 10 ps margin, and the
boundary clock check failed on the reset class at SS. Both are mended in
the flow, not by an ECO. A first layout with those repairs missed two
other targets, the west margin's density and the clk_cfg balance, and a
second one failed sign-off's slew check at the top. The flow now mends
all three. The runs below name their build folders.

1. Partition hold at FF
=======================

Sign-off read the partition's hold at FF as +9.5 ps in the clean build of
commit 832a3d5, on the input scan_in[2] to u_apply.yc_qq[14] in the
functional mode, while the eco stage had repaired hold to 11 ps and read
its worst path at +13.5 ps. The port budgets count from the register
nearest the mean clock arrival, and the two tools took different
registers. The eco stage read its constraints before it extracted, so
the register was chosen on unextracted wires, while sign-off chooses it on
its extraction at each corner on its own. The same path was timed in the
router's timer on the routed partition of that build, at FF alone.

.. code-block:: text

   sign-off, FF              reference u_apply.xg_ii[6]   launch 115.5 ps   slack  +9.5 ps
   router, sign-off's SPEF   reference spare_s5a_ff0      launch 119.7 ps   slack +13.7 ps
   router, own extraction    reference spare_s5a_ff0      launch 120.0 ps   slack +14.9 ps

The reference register accounts for 4.2 ps of the difference and the
router's extraction for 1.2 ps. The partition's eco stage now extracts
first and reads its constraints on the extracted tree. With both corners
loaded it takes the register nearest both corners' means, so it also
finds the register nearest the fast corner's own mean, as sign-off takes
it, and moves the inputs' minimum delays by the fast corner's early
arrival at the first against the second where the first is the later
(commit b6803d6). Hold is repaired to 12 ps in place of 11, for the
extraction term. In the release run the stage took u_apply.xc_qq[24]
against u_seq.esat_count[25] at -0.7 ps, so no delay was moved, and
repaired hold to +14.3 ps in its own reading.

2. Boundary clock check, reset class
====================================

The reset class runs from the reset pipeline's eight last registers
(u_rst_pipe.line_rst_n) to the partitions' reset registers. In release
2.2's layout these registers stood in no region and hung on taps among the
top's other registers, and the boundary check read the class mean at
+12.6 ps at SS and +9.0 ps at FF against 10 ps, the launch early. The eco
stage balanced the margins on their own interface classes only.

The eco stage now puts a buffer in front of each of the eight registers'
clock pins, placed at the register, while the class is early by over
4 ps at both corners, and gives the eight the buffer that brings the
class's larger error down most (commit bfa0927). The stage was first run
on release 2.2's routed top, where the lightest LVT buffer overshot.

==================================  ===========  ===========
Cell in front of each register      SS (ps)      FF (ps)
==================================  ===========  ===========
none, release 2.2                   +12.7        +9.0
BUFx3_ASAP7_75t_L                   -6.6         -1.6
BUFx3_ASAP7_75t_SL                  -3.5         -0.5
==================================  ===========  ===========

The figures are the eco stage's extracted estimates, capture after
launch, which have stood within 1 ps of the boundary check since release
2.1. The SLVT buffers are offered beside the LVT ones.

3. First layout, commit 3e6351d
===============================

A fresh clone of commit 3e6351d, with an empty build folder and the
locked copies beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` in
/var/cache/clean25 (exit 0 after 5,513 s). Every configuration gave
SIGNOFF PASS and every own check passed at both grades.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BOUNDARY PASS SS func reset    in   1672 paths to 1672 registers, launch  416.6 ps, capture  411.2 ps, mean   -5.4 ps (limit 10), worst  -16.5 ps (limit 30, 0 over)
   BOUNDARY PASS FF func reset    in   1672 paths to 1672 registers, launch  253.5 ps, capture  253.1 ps, mean   -0.4 ps (limit 10), worst  +13.5 ps (limit 30, 0 over)
   FLAT PASS FF hold  flat +0.0122 ns (at least +0.0100), top on views +0.0127 ns, partition alone +0.0140 ns, 8 copies

The partition's hold read +14.0 ps and the reset class -5.4 ps at SS.
The layout missed two targets that no sign-off item judges, both read in
the top's reports.

- The west margin ended routing at 65.9% against 65% (release 2.2:
  62.4%). Its hold cells on the eq\_ inputs had grown from 242 to 370,
  and the router's timer read those inputs' hold at FF at +31.3 ps at
  least (median +52.0 ps) against the route stage's 12 ps. The route
  stage read its constraints on the tree without wires, so its port
  budgets counted from a register that the wires moved.
- clk_cfg stood -14.3 ps from clk_core at FF after extraction (-4.6 ps at
  SS), against 10 ps. The tree stage had stopped the clk_cfg chain at 14
  cells on placement estimates, and the eco stage's balance then moved
  clk_core's mean 11.5 ps later at SS. With all 14 cells at BUFx4 the
  chain could not be made later by sizing.

The route stage now reads its constraints again on the global routes'
estimates before it repairs (commit f59b51d). The eco stage adds a BUFx4
at the pin while clk_cfg is off by over 6 ps at either corner and early
by over 4 ps on the mean of the two, before it sizes the chain (commit
dc33603).

4. Second layout, commit dc33603
================================

A fresh clone of commit dc33603 ran ``make signoff
SIGNOFF_FLAGS=--record`` in /var/cache/clean26. The two repairs of
section 3 held, as the table below gives from the top's reports of both
clean builds, but sign-off's electrical check failed on ruston_slc, and
the run was stopped during the third configuration.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  electrical   11 of 13 items passed, 49 s
           fail slew/func/SS: 6 pins over; worst _14006_/B2 0.1942 ns (at most 0.15), _13907_/B2 0.1942 ns (at most 0.15)
   SIGNOFF FAIL ruston_slc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

===========================================  ===============  ===============
Figure                                       3e6351d          dc33603
===========================================  ===============  ===============
Hold cells placed by the route stage         639              465
West / east margin, end of routing           65.9% / 61.8%    64.8% / 62.5%
clk_cfg against clk_core, SS / FF            -4.6 / -14.3 ps  +7.8 / -8.6 ps
Reset class, SS / FF (eco stage estimate)    -5.3 / -0.4 ps   -4.9 / -0.2 ps
===========================================  ===============  ===============

The six pins lie on two eq\_ input nets in the west margin, each an input
buffer (BUFx2) with two loads, and a repair buffer on the second. The eco
stage repairs slew with 10% in hand before its own route, and that route
moved cells and detoured these nets. The stage had printed the six pins
and gone on. It now extracts its final routes, repairs any net still over
a limit, pads hold again without sizing a cell down, routes the changed
nets again, for up to two rounds, and stops if a pin is still over its
limit (commit 0684029). On the same routed top one round cleared all six
pins, with hold at FF +12.0 ps in the stage's reading and the west margin
at 64.9%.

5. Release run, commit 0684029
==============================

A fresh clone of commit 0684029, with an empty build folder and the
locked copies beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` in
/var/cache/clean27 and exited 0 after 8,319 s. The four release runs, the
commands of ``make release``, were started by hand in the same build as
soon as the runs that each reads were written, so up to three sign-off
runs and a CI run shared the machine and every step took longer than on
an idle one. Every configuration gave SIGNOFF PASS in both kinds of run,
every own check passed at both grades, and the hand-off views passed
their checks.

.. code-block:: text

   SIGNOFF PASS slc_line: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slc_line_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ruston_slc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   BOUNDARY PASS SS func reset    in   1672 paths to 1672 registers, launch  414.6 ps, capture  409.7 ps, mean   -4.9 ps (limit 10), worst  +25.8 ps (limit 30, 0 over)
   BOUNDARY PASS FF func reset    in   1672 paths to 1672 registers, launch  252.2 ps, capture  252.0 ps, mean   -0.2 ps (limit 10), worst  +16.2 ps (limit 30, 0 over)
   BOUNDARY PASS SS func ready    in    552 paths to  552 registers, launch  419.6 ps, capture  414.1 ps, mean   -5.5 ps (limit 10), worst  -15.0 ps (limit 30, 0 over)
   FLAT PASS SS setup flat +0.0766 ns (at least +0.0000), top on views +0.0830 ns, partition alone +0.0623 ns, 8 copies
   FLAT PASS FF hold  flat +0.0109 ns (at least +0.0100), top on views +0.0120 ns, partition alone +0.0140 ns, 8 copies
   COMPARE PASS SS with ruston_slc.func.ss.sdc: 862 figures within 2.0 ps or 1.0%, 2 explained
   SIGNOFF PASS slc_line: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS slc_line_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ruston_slc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ruston_slc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last four lines are the release runs'. The ready class (-5.5 ps at
SS) is the largest class mean. The figures of the four configurations
are given below.

=================  ========  ========  ========  ==========  ========
Configuration      Setup     Hold      Power     Cell area   IR at TT
                   (ps)      (ps)      (mW)      (um2)       (%)
=================  ========  ========  ========  ==========  ========
slc_line           +62.3     +14.0     10.94     3,518.0     0.321
ruston_slc         +83.0     +12.0     94.59     2,895.3     1.069
slc_line_1100      +16.8     +14.0     11.87     3,518.0     0.353
ruston_slc_1100    +42.1     +12.0     102.71    2,895.3     1.160
=================  ========  ========  ========  ==========  ========

The top's reports give the west margin at 64.9% and the east at 62.5%
after routing, and clk_cfg at +7.8 ps (SS) and -8.6 ps (FF) from
clk_core after extraction. Flat hold at FF is +10.9 ps against 10 ps, on
a thinner margin than the levels' own +14.0 and +12.0 ps.

6. Not checked
==============

The margins' density and the clk_cfg balance are read in the top's own
reports, and no check fails on them. Sign-off's mutant check kept
survivor 17 at the top in this build (u_cfg_port_gate.open_q never
reset), as in release 2.2, with the testbench of that commit; the
testbench of commit eb9d45a catches it (run record Ruston-SLC sign-off
with the port gate check). The partition's reference register
is matched to sign-off's at the fast corner only, since hold is judged
there. The scratch measurements of sections 1 and 2 were made in the
router's timer on the release 2.2 build and not repeated in sign-off.
