.. ===========================================================================
.. rebank.rst: gain and history tables on 256x64 macros
.. ===========================================================================

=========================
Ruston-SLC rebank note
=========================

1. Design
=========

Each line partition keeps its gain table on eight fakeram_256x64 macros and
its error history on four, which makes 96 macros in the block. The plan put
both tables on fakeram_256x128, which the current memory release withdraws.
The rebank keeps the plan's AXI4-Lite map and both fixed latency bounds. It
costs twice the macros and pin groups, an eight-way bank select after every
gain read, and a read-modify-write of a whole 64-bit row for every table
write, since the macro has no write mask.

2. Banking
==========

2.1 Macros
----------

The planned and delivered macros of one partition are compared below. A
128-bit row of the planned macro holds four 32-bit gain words or eight
16-bit history words.

==============  ============================  ============================
Table           Planned                       Delivered
==============  ============================  ============================
Gain table      4 x 256x128 (128 kbit),       8 x 256x64 (128 kbit),
                four tones a row              two tones a row
Error history   2 x 256x128 (64 kbit),        4 x 256x64 (64 kbit),
                eight tones a row             four tones a row
Partition       6 macros                      12 macros
Block           48 macros                     96 macros
==============  ============================  ============================

2.2 Rows
--------

The macro of a tone is taken from the low bits of its index t, so
consecutive tones fall on different macros, and the tones that share a
row lie 2,048 (gain) or 1,024 (history) indices apart. The index bits are
given below.

=============  =======  ========  ===================  ======================
Table          Macro    Row       Word in the row      Row holds tones
=============  =======  ========  ===================  ======================
Gain table     t[2:0]   t[10:3]   half t[11]           t, t + 2048
Error history  t[1:0]   t[9:2]    quarter t[11:10]     t, t + 1024,
                                                       t + 2048, t + 3072
=============  =======  ========  ===================  ======================

Half 0 of a gain row is bits [31:0], and quarter j of a history row is
bits [16j+15:16j]. A gain word is stored as its AXI4-Lite word
(gain I, gain Q and loading). A history word holds error I in bits [7:0]
and error Q in bits [15:8], and the reserved bits [31:16] of its
AXI4-Lite word are not stored.

3. Register map
===============

The AXI4-Lite map is the plan's, with one 32-bit word per tone per table,
indexed by line and tone. The table regions are given below. The word
formats are in the Ruston-SLC interface, section 5.1.

=============  ======================================
Table          Byte address
=============  ======================================
Gain table     0x00000 + line x 0x4000 + tone x 4
Error history  0x20000 + line x 0x4000 + tone x 4
=============  ======================================

The top passes each table access to the addressed line's sequencer with
the tone index, and the sequencer finds the macro, row and word from the
bits of section 2.2. A write reads the row, replaces the bytes of the
tone's word that the write strobes select, and writes the row back, so it
never disturbs the other tones of the row. When it does not wait, a table
read returns its word five cycles after the access strobe and a table
write completes in six (Ruston-SLC tone sequencer, section 5).

4. Read-modify-write in the tone slot
=====================================

Every tone reads its gain row at P1 and writes it back at P10. The tone's
own word goes to the gain apply at P2, the other word of the row is held
from P2 to the write-back, and the row written at P10 is the updated word
beside that held word. A sync tone reads its history row at P6 and writes
it at P9 with its quantized error in its quarter.

At one tone every four cycles each table's macro edges fall in the slot
of tone k as given below. An edge is named by the cycle that it ends.

=====  ============================  ======================================
Edge   Gain table                    Error history, in sync symbols
=====  ============================  ======================================
P1     read of tone k                write of tone k - 2
P2     write-back of tone k - 2      read of tone k - 1
P3     free for table accesses       none, since tone k - 1's row must stay
                                     on the macro output
P4     free for table accesses       free for table accesses
=====  ============================  ======================================

Each slot therefore holds exactly one gain read and one gain write-back on
different edges, and two gain edges are left for table accesses. The read
and the write-back of one tone lie nine cycles apart, so the sequencer
holds back a tone or a table access whose row has a write-back in flight.
A start nine cycles after an earlier one would put its read on that
tone's write-back edge, and the sequencer delays it by one cycle. The
sequencer enables at most one macro of each table on any edge, and both
tables assert that rule.

With the regular line pairing no start is delayed. Under other line
orders a start five cycles after the previous one would put the next
start, four cycles later, on the write-back edge of the tone two before
it, and a line with tones waiting would settle at one start every five
cycles. The sequencer therefore makes no start five cycles after the
previous one, so starts are four cycles apart or at least six, and every
line order that meets the arrival rules of the Ruston-SLC interface,
section 2.1, keeps one start every four cycles. The run record
Ruston-SLC arrival rate gives the rates before and after this term.

5. Latencies
============

5.1 Bounds and results
----------------------

Both latency bounds hold as built. The planned figures are derived in the
Ruston-SLC specification, section 9.2. The latency testbench runs the
workload of the top-level testbench on all eight lines and watches each
partition's gain macro write strobes and its CORR register, since neither
latency is visible at the ports. The results are given below.

+----------------------------+-------+-----------------+----------+-----------------+
| Latency                    | Bound | Planned         | Measured | Measured from   |
+============================+=======+=================+==========+=================+
| Equalizer accept to gain   | 14    | 13, or 14 after | 13       | accept to the   |
| write-back                 |       | a delayed start |          | edge that       |
|                            |       |                 |          | writes the row  |
+----------------------------+-------+-----------------+----------+-----------------+
| Tone k's update to tone    | 8     | 4 (6 from the   | 4        | write of CORR   |
| k + 2's read of CORR       |       | decision)       |          | to tone k + 2's |
|                            |       |                 |          | read            |
+----------------------------+-------+-----------------+----------+-----------------+

The correction bound counts from tone k's decision, which is registered
at P7, two cycles before its update is written into CORR at the end of
P9. The measured loop of 4 cycles is therefore 6 cycles from the
decision, within the bound of 8.

The figures first came from the latency testbench at seeds 1 and 2 on
the RTL of commit 6d76170. Each seed gave 13 cycles on all 12,000
write-backs and 4 cycles on every correction loop seen (11,316 and 11,322
loops). That commit added the decision merge's holding registers
(Ruston-SLC design review, finding L10), before which the write-back took
15 cycles on lines 3, 4 and 7. On the RTL of commit e7ad577, which adds
the five-cycle start term of section 4, seed 1 gave the same figures: 13
cycles on all 12,000 write-backs and 4 cycles on all 11,316 correction
loops. The clean builds of commit d62be03 (release 1.0), whose RTL
differs from it only in a comment, and of release 1.1, which changed no
RTL, ran the check and gave the same figures again on every line.

.. code-block:: text

   LATENCY PASS gain_writeback_cycles 13 over 12000 tones, limit 14
   LATENCY PASS correction_loop_cycles 4 over 11316 tones, limit 8

The workload starts tones four cycles apart, so no start is delayed and
the 14-cycle case is not measured. The hazards run of the top-level
testbench checks that case bit-exactly, and the partition smoke test
measures its one-cycle start delay (Ruston-SLC tone sequencer, section 8).

5.2 Check
---------

make own-latency runs the latency testbench (tests/latency) through
scripts/own/check_latency.sh. The check fails when either worst figure is
above its bound, when either figure is missing or rests on no tone, and
when the testbench itself fails. Before it judges the design it is run on
tests/cases/latency_over_bound.log, a log with a write-back of 15 cycles,
and the target fails if that log passes.

6. Withdrawn macro
==================

The built design contains no fakeram_256x128. Three steps keep it out:

* scripts/make_kit.sh makes the run-time copy of the kit views that every
  step reads. It leaves out every view of fakeram_256x128 and fails if one
  remains, so a netlist or flow that still names the macro fails at link
  time.
* make check-no-256x128 runs scripts/check_no_256x128.sh on the
  synthesized netlists and the layouts (DEF) of both levels. It fails on
  any instance of the macro and on a missing or empty input. It is first
  run on tests/cases/netlist_with_256x128.v, and the target fails if that
  netlist passes.
* The partition's sign-off configuration holds a fault case that renames
  the partition's macros to fakeram_256x128 in a copy of its netlist and
  requires the check to fail.

In the partition's whole sign-off runs in the clean builds of release
1.0 (commit d62be03) and release 1.1, the fault case failed the check as
required. In the same builds make check-no-256x128 failed on the bad
netlist and then passed on the synthesized netlists, the placed layouts
and the routed layouts of both levels, six files in all. The
kit copy holds no file of the withdrawn macro, while the platform that it
is copied from still has its LEF.
