.. ===========================================================================
.. sequencer.rst: tone slot and access charts of line_seq
.. ===========================================================================

================================
Ruston-SLC tone sequencer
================================

1. Design
=========

The tone sequencer (``line_seq``) is the control unit of a line partition.
It starts each tone, carries the tone's control fields down the pipeline,
and drives every enable, row and write strobe of the eight gain macros and
the four history macros. It also serves the partition's access bus for
table and line-register accesses, and holds STEP, PROBE, RSHIFT and the
counters TONES, SYNCS and ESAT. The datapath units, the CORR register and
the arithmetic are described in the Ruston-SLC specification, section 3,
and in the Ruston-SLC interface, section 6.

The sequencer is two ASM charts that run side by side: the tone slot chart
(section 3) and the access chart (section 5). The charts use the state
box, decision box and conditional output box of the ASM notation in ECE
448 lecture 10, "Finite State Machines: State Diagrams, ASM Charts, and
VHDL Code", section on ASM chart elements. Every macro control output is a
look-ahead output as in P. Chu, "RTL Hardware Design Using VHDL", chapter
10, section on Moore output buffering: its value for the next cycle is
formed from the next state and loaded into an output register, so the
macro pins are driven straight from flip-flops without the delay of an
output buffer stage.

2. Macro edge timing
====================

An operation "at Pn" has its enable, row and write data in registers for
the whole of cycle Pn, and the macro acts on the rising edge that ends
Pn. The registers are loaded at the end of Pn-1 from the look-ahead logic.
A read row is on the macro's rd_out from the start of Pn+1 and stays there
until that macro's next edge, since every macro clock is gated by its own
enable. The tone operations are given below.

=============  =====  ==================================  ===================
Operation      Cycle  Output register loaded at Pn-1      Used by
=============  =====  ==================================  ===================
Gain read      P1     gain_read[t[2:0]], gain_row         every tone
History read   P6     hist_read[t[1:0]], hist_row         sync tones
History write  P9     hist_write[t[1:0]], hist_row        sync tones
Gain write     P10    gain_write[t[2:0]], gain_row        every tone
=============  =====  ==================================  ===================

The gain row is selected in P2 and registered at the end of P2, which
gives gain_apply its g in P3. The history row read at P6 is merged with q
in P8 straight from rd_out. No history macro takes an edge at the end of
P7 of a sync tone, so rd_out still holds the row in P8.

Gain write data are formed in P10 from registers: g' (registered at P9),
the loading and the other word of the row (copied at P6), and the half
bit t[11]. History write data are registered at P8.

The equalizer accept to gain write latency is 13 cycles when the ingress
and the partition are idle: the ingress dispatches the beat in the cycle
after the accept, the tone reaches line_in one cycle after dispatch and
starts in the next cycle (P0 is the accept plus 3), and the gain macro is
written on the edge that ends P10. A start delayed by one cycle (section
3) makes it 14 cycles, which is the bound.

3. Tone slot chart
==================

The tone slot chart has four states. A tone can start only in READY, and
each start passes through GAP1 to GAP3, so starts are at least four cycles
apart. A start is also refused in the cycle five after the last one (the
stage valid of P5), so that successive starts are four cycles apart or at
least six.

::

           +---------------------------+
     +---->|           READY           |<-----------------+
     |     +-------------+-------------+                  |
     |                   |                                |
     |            /------+------\                         |
     |           <   start_ok    >------- 0 --------------+
     |            \------+------/      (includes no tone
     |                   | 1            in P5 and none in P9)
     |     (-------------v-------------------------------)
     |     ( start: pop line_in, reserve line_out         )
     |     ( gain_read_next = onehot(t[2:0])              )
     |     ( gain_row_next = t[10:3]                      )
     |     ( x, tone, sync loaded; TONES, SYNCS counted   )
     |     (-------------+-------------------------------)
     |                   |
     |     +-------------v-------------+
     |     |           GAP1            |
     |     +-------------+-------------+
     |     +-------------v-------------+
     |     |           GAP2            |
     |     +-------------+-------------+
     |     +-------------v-------------+
     |     |           GAP3            |
     |     +-------------+-------------+
     |                   |
     +-------------------+

The decision start_ok is the AND of the terms below. Every term is formed
from registers (line_in's head entry, line_out's reservation counters,
the stage valids and the carried tone fields), so the start does not wait
on a path from another unit's logic.

==================  =========================================================
Term                Condition
==================  =========================================================
tone waiting        line_in's head entry is valid
decision room       fewer than three decisions reserved in line_out
report room         fewer than three reports reserved, or the tone is not a
                    sync tone
write-back edge     no tone is in P9, because its gain write at P10 would
                    share the edge of this tone's read at P1
five-cycle spacing  no tone is in P5, because the start four cycles later
                    would meet that tone's P9 and be delayed
gain row free       no tone in P4 to P8 has the same gain row t[10:0]
access row free     no table write access holds the tone's gain row, or on
                    a sync tone its history row t[9:0] (section 5)
==================  =========================================================

A tone in P1 to P3 cannot be on the row because the chart is in GAP1 to
GAP3 while it is, and a tone in P9 is excluded by the write-back edge
term. A tone that starts exactly nine cycles after another is therefore
delayed by one cycle. A later tone of the same gain row starts at P10 of
the earlier one or later, so it reads the row on an edge after the
write-back.

The five-cycle spacing term keeps a line with tones waiting on its
four-cycle grid. Without it, a start delayed to five cycles after the
previous one puts the next start, four cycles later, on the P9 of the
tone two before, so that start is delayed too, and the line settles at
one start every five cycles. Two successive spacings add up to nine only
as four then five or five then four, and with the term every spacing is
four, or six and more. A backlogged line starts every four cycles and
never meets the term. A line whose next tone arrives five cycles after
its last start loses one cycle, as after a delay by the write-back edge
term. The two terms never delay one start twice, because a block at
cycle C by one of them and at C + 1 by the other would need two starts
three or five cycles apart.

4. Stage outputs
================

After the start, the tone moves down a chain of stage valids (valid_p1 to
valid_p10), each a register. A tone's stage is thus a one-hot state of its
own, and the outputs of each stage are Moore outputs of that state. The
macro enables and the other look-ahead outputs are registered one cycle
ahead from the stage before, as listed below.

=========  ==================================  ==============================
Loaded at  Output (held in the next cycle)     Condition
=========  ==================================  ==============================
P0         gain_read, gain_row                 every tone
P0         x, tone_p0, sync_p0                 every tone
P4         tone_p4, sync_p4                    every tone
P5         hist_read, hist_row                 sync tones
P6         loading_p6                          every tone
P7         update_p7 = sync, or loading not 0  every tone
           and pilot_only 0
P8         hist_write, hist_row                sync tones
P8         tone_p8                             every tone
P9         gain_write, gain_row                every tone
=========  ==================================  ==============================

A register loaded at Pn holds until the same stage of the next tone, at
least four cycles later. tone_p0 serves P1 to P4 (gain select, history
compare), tone_p4 serves P5 to P8 (history row, slicer pilot, decision
word and report sample), and tone_p8 serves P9 to P12 (gain write row and
half). In P8 the decision word {loading_p6, sync_p4, tone_p4, decision} is
pushed into line_out, and on a sync tone also the report sample {tone_p4,
qq, qi}. ESAT counts a tone in P8 whose q_clip is 1.

5. Access chart
===============

The access chart serves one access at a time. The top holds the access
fields from acc_valid to acc_done, but they cross the top on long wires,
so the sequencer copies them at the strobe and every later use, the
table write data included, starts from the copy. Only the next state in
ACCESS_IDLE and the corr_write look-ahead register decode the bus itself.

::

     +--------------+
     | ACCESS_IDLE  |<------------------------------------------+
     +------+-------+                                           |
            |                                                   |
      < acc_valid >--0--> (stay)                                |
            | 1                                                 |
      < space = 2 >--1--> ( corr_write_next on a CORR write )   |
            | 0                     |                           |
            |              +--------v--------+                  |
            |              | ACCESS_REGISTER |  ( acc_done_next,|
            |              +--------+--------+    acc_rdata )---+
     +------v-------+
     | ACCESS_READ  |<---+
     +------+-------+    |
            |            |
     < edge free and >-0-+
     < row free      >
            | 1
     ( table read_next = onehot(bank), row_next )
     +------v------------+
     | ACCESS_READ_EDGE  |   macro read on the edge that ends it
     +------+------------+
     +------v------------+
     | ACCESS_CAPTURE    |   rd_out captured into the access row
     +------+------------+
            |
     < acc_write >--0--> +--------------+
            | 1          | ACCESS_REPLY | ( acc_done_next, acc_rdata )--> IDLE
            |            +--------------+
     +------v-------+
     | ACCESS_WRITE |<---+
     +------+-------+    |
     < edge free >---0---+
            | 1
     ( table write_next = onehot(bank), row_next, access data )
     +------v------------+
     | ACCESS_WRITE_EDGE |  ( acc_done_next ) --> IDLE
     +-------------------+

The bank, row and word of an access follow the tone index acc_index as in
the Ruston-SLC specification, section 3.4. A table write reads the whole
row, replaces the bytes of its word that acc_wstrb selects and writes the
row back. In the history table only bytes 0 and 1 are stored. The edge
and row conditions are given below, for the decision made in cycle D and
the macro edge at the end of D+1.

=================  ===========================================================
Condition          Meaning
=================  ===========================================================
gain edge free     no tone starts in D and no tone is in P9 in D
history edge free  no sync tone is in P5, P6 or P8 in D (P6 keeps the row on
                   rd_out through P8)
gain row free      no tone in P1 to P8 has the gain row acc_index[10:0]
history row free   no sync tone in P1 to P8 has the history row acc_index[9:0]
=================  ===========================================================

An access read is never issued in a cycle in which a tone starts, on
either table. The tone then shows in the row check one cycle later, so a
history access cannot slip between the tone's start and its history read
at P6. A start takes one cycle in four at most, so an access is delayed
by it for one cycle at a time. From ACCESS_READ_EDGE to
ACCESS_WRITE_EDGE a table write holds its row, and a tone of that row does
not start. A table access therefore falls either wholly before a tone's
read of the row or wholly after the tone's write-back. A table read
returns its word five cycles after acc_valid, and a table write gives
acc_done six cycles after acc_valid, when neither waits.

6. Line registers
=================

The sequencer holds the line registers of the Ruston-SLC interface,
section 5.2, apart from CORR, which is in gain_update. A line-register
access takes two cycles: the chart passes through ACCESS_REGISTER, where
the register is read or written, and acc_done follows. A CORR write is
passed to gain_update as a corr_write strobe in ACCESS_REGISTER, with
acc_wdata and acc_wstrb, and a CORR read returns the register value c.
Writes to TONES, SYNCS and ESAT change nothing. The register fields are
given below.

======  ========  =============================  ============================
Offset  Register  Field                          Output
======  ========  =============================  ============================
1       STEP      [4:0] sg, [12:8] sc, [16] po   step_gain, step_corr,
                                                 pilot_only
2       PROBE     [1:0]                          probe
3       RSHIFT    [3:0]                          rshift
4       TONES     tones started                  ..
5       SYNCS     sync tones started             ..
6       ESAT      tones with a clipped q         ..
======  ========  =============================  ============================

The offset is the word offset acc_index[2:0]. A counter read in the same
cycle as a count returns the value before the count.

The register pilot_only is used only at P7, where it enters update_p7
(section 4). A data tone therefore takes one value of it for both its
gain and its correction update, and with pilot_only at 1 it updates
neither.

7. Checks
=========

The sequencer and the tables carry assertions for the macro rules:

* sram_256x64: no macro is asked to read and write on one edge;
* gain_tbl and err_hist: at most one macro of the table is enabled on
  an edge;
* line_seq: at most one source (tone read, tone write, access) asks for
  each table on an edge.

The one-operation check is written as the negation of a property, so
that the unknown requests before the first reset pass in a four-state
simulation.

8. Measured figures
===================

The partition smoke test drives tone spacings of 4, of 9 on one gain bank
and on two, and of 4 then 5 on one bank, so that every case of section 3
meets the checks of section 7. It measures the figures below with no
backpressure, on the RTL of commit 6399cff.

==================================  ======  ===============================
Figure                              Cycles  Condition
==================================  ======  ===============================
Tone interval                       4.000   64 tones, half of them sync
                                            tones, with table accesses
P0 to the gain write enable         10      the write lands on the edge
                                            that ends P10
Spacing 9 start delay               1       one bank and two banks
Spacing 4 then 5                    4, 6    the third start is delayed by
                                            one cycle
Repeated gain row                   10      from start to start
Line-register access                2       acc_valid to acc_done
Table read                          5       acc_valid to acc_done
Table write                         6       acc_valid to acc_done
==================================  ======  ===============================
