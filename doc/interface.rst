.. ===========================================================================
.. interface.rst: ports, streams, registers and tables of Ruston-SLC
.. ===========================================================================

=============================
Ruston-SLC interface
=============================

Ruston-SLC slices the equalized tones of eight G.fast lines, forms the
error of each tone against its decision or against the probe pilot, and
adapts a tracking gain for each tone and a complex correction for each
line. This document gives everything that is seen at the top ports and
through the register map, with the arithmetic that fixes every output
bit. The internal structure is in the Ruston-SLC specification.

1. Ports
========

The top level (``ruston_slc``) has the ports below. Every input is
captured and every output driven by a register next to its pin, so no
combinational path runs from an input port to an output port. The valids
and readies pass through one gate after their register, which holds them
at 0 from shortly after their domain's reset port falls (section 8).

=================  ===  =====  =========  ===================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  ===================================
clk_core           in   1      ..         core clock, 1.0 or 1.1 GHz by
                                          grade
clk_cfg            in   1      ..         register clock, clk_core divided
                                          by two at the same source with
                                          rising edges aligned
rst_core_n         in   1      async      reset of the clk_core domain
rst_cfg_n          in   1      async      reset of the clk_cfg domain
eq_valid           in   1      clk_core   equalizer beat valid
eq_ready           out  1      clk_core   room for two beats
eq_keep            in   2      clk_core   slot j carries a tone
eq_data            in   96     clk_core   two tone slots
dec_valid          out  1      clk_core   decision beat valid
dec_ready          in   1      clk_core   decoder takes the beat
dec_keep           out  2      clk_core   slot j carries a decision
dec_data           out  64     clk_core   two decision words
rpt_valid          out  1      clk_core   report beat valid
rpt_ready          in   1      clk_core   vectoring engine takes the beat
rpt_keep           out  4      clk_core   sample j is present
rpt_line           out  3      clk_core   line of every sample in the beat
rpt_tone           out  48     clk_core   tone index of sample j
rpt_data           out  64     clk_core   four 8+8-bit error samples
axi_awvalid        in   1      clk_cfg    AXI4-Lite write address
axi_awready        out  1      clk_cfg
axi_awaddr         in   19     clk_cfg
axi_wvalid         in   1      clk_cfg    AXI4-Lite write data
axi_wready         out  1      clk_cfg
axi_wdata          in   32     clk_cfg
axi_wstrb          in   4      clk_cfg
axi_bvalid         out  1      clk_cfg    AXI4-Lite write response
axi_bready         in   1      clk_cfg
axi_bresp          out  2      clk_cfg
axi_arvalid        in   1      clk_cfg    AXI4-Lite read address
axi_arready        out  1      clk_cfg
axi_araddr         in   19     clk_cfg
axi_rvalid         out  1      clk_cfg    AXI4-Lite read data
axi_rready         in   1      clk_cfg
axi_rdata          out  32     clk_cfg
axi_rresp          out  2      clk_cfg
scan_en            in   1      ..         scan shift enable
scan_mode          in   1      ..         test mode, holds resets inactive
scan_in            in   9      ..         chain inputs
scan_out           out  9      ..         chain outputs
=================  ===  =====  =========  ===================================

The block is delivered in two grades of one layout, which differ only
in their clock frequencies. The clocks of each grade are given below.

=======  ===========  ===========  ====================
Grade    clk_core     clk_cfg      AXI4-Lite interface
=======  ===========  ===========  ====================
1.0 GHz  1.0 GHz      500 MHz      500 MHz
1.1 GHz  1.1 GHz      550 MHz      550 MHz
=======  ===========  ===========  ====================

clk_cfg must be clk_core divided by two in either grade, so a chip that
keeps its control bus at 500 MHz uses the 1.0 GHz grade. Every rule of
this document is given in cycles and holds in both grades.

In functional operation scan_en and scan_mode are 0. Chains 0 to 7 are
clocked by clk_core, and chain k passes through the chains of line k.
Chain 8 is clocked by clk_cfg. The scan flops invert, and the chain
order is given with the layout's hand-off views.

All three streams follow the valid and ready rules of AXI4-Stream: a
beat moves in a cycle in which valid and ready are both 1, and once valid
is 1 the sender holds valid and the beat unchanged until it moves.

2. Equalizer stream
===================

Each beat holds two tone slots. Slot 0 is eq_data[47:0] and slot 1 is
eq_data[95:48]. eq_keep[j] is 1 when slot j carries a tone. A beat with
eq_keep equal to 0 is accepted and dropped. Each slot has the format
below.

==========  ======  ========================================================
Bits        Field   Meaning
==========  ======  ========================================================
15:0        I       in-phase equalizer output, two's complement
31:16       Q       quadrature equalizer output, two's complement
43:32       tone    tone index, 0 to 4095
46:44       line    line, 0 to 7
47          sync    the tone belongs to a sync symbol
==========  ======  ========================================================

A line processes its tones in stream order, and slot 0 comes before
slot 1 of the same beat. Both slots of a beat may belong to one line.
eq_ready comes from a register. It is 1 when the ingress has room for two
more beats, so a beat offered in a cycle with eq_ready at 1 is always
taken.
The ingress sustains one beat per cycle when every line keeps up, and a
line out of room stops the stream only while the beat at the head needs
that line. eq_ready is 0 while the clk_core domain is in reset and for
the first four cycles after its reset ends.

2.1 Sustained rate
------------------

Every line is meant to start one tone every four cycles while eq_valid
stays at 1, dec_ready and rpt_ready stay at 1, and the arrivals meet the
three rules below.

=============  ============================================================
Rule           Condition on the stream
=============  ============================================================
Line pairing   each group of four beats (beats 4m to 4m + 3) carries
               exactly one tone of every line, in any order of beats and
               slots, so the two slots of a beat belong to two lines
Tone order     free within a line, subject to the row spacing
Row spacing    two tones of one line whose indices agree in bits [10:0]
               (the same tone, or t and t + 2048) are at least three
               tones apart in that line's order, counted across the end
               of a symbol
=============  ============================================================

The row spacing follows from the sequencer. A tone does not start while
a tone of its gain row is in P1 to P8, nor while any tone of the line is
in P9, whose write-back would take the edge of the new tone's read, nor
five cycles after the line's last start. Two tones of one gain row
therefore start at least ten cycles apart. Starts of one line are at
least four cycles apart, so tones three apart in the line's order start
at least 12 cycles apart and never wait. Tones two apart start eight
cycles apart at full rate, and the later one waits two cycles. The error history adds no rule, because a sync tone reads its
history row at P6, which is at least ten cycles after the start of an
earlier tone of the line, and that tone wrote the row at P9. A symbol
that walks its tones in ascending order meets the row spacing whenever
at least two of its tones lie between t and t + 2048.

Every line order that meets the rules sustains the rate. A start is
never made five cycles after the line's previous start, so successive
starts are four cycles apart or at least six. A start five cycles after
the previous one would put the next start, four cycles later, on the P9
of the tone two before, which would delay it too and leave the line at
one start every five cycles while it had tones waiting. A line whose
next tone arrives five cycles after its last start therefore waits one
cycle, and a backlogged line stays at one start every four cycles. The
rates under the rules and outside them are measured in the run record
"Ruston-SLC arrival rate", section 5.

When the rules are not met, a tone waits for the write-back of its row
and holds its line's input buffer. The line runs out of credits, the
ingress stops at the first beat that needs that line, and eq_ready falls
to 0, so every other line waits too. No tone is lost, and every decision,
report sample, table word and counter is the same, bit for bit, as at
full rate, since results never depend on timing. A table write to the
row of a tone about to start also delays that tone (section 7).

3. Decision stream
==================

Every tone gives one decision word. A beat holds two words, slot 0 in
dec_data[31:0] and slot 1 in dec_data[63:32], and dec_keep[j] marks a
slot that carries a word. Any non-zero dec_keep can occur. The word has
the format below.

==========  =========  =====================================================
Bits        Field      Meaning
==========  =========  =====================================================
11:0        decision   grid index of the decided point: I index in [11:6],
                       Q index in [5:0] (section 6.3)
23:12       tone       tone index
26:24       line       line
27          sync       the tone belongs to a sync symbol
31:28       loading    the tone's loading as stored in the gain table
==========  =========  =====================================================

The merge gives each line one slot in every four beats. In merge phase
p (0 to 3) slot 0 belongs to line 2p and slot 1 to line 2p+1, and the
phases follow in the order 0, 1, 2, 3. A phase whose lines have no word
gives no beat. A line's words leave in its tone order. The order between
lines is free.

4. Report stream
================

Each tone of a sync symbol gives one error sample, and only those tones
give one. A beat carries up to four samples of one line, in the order of
their tones. Sample j is present when rpt_keep[j] is 1, and present
samples fill the beat from sample 0 upwards (rpt_keep is 0001, 0011,
0111 or 1111).

================================  =========================================
Field                             Meaning
================================  =========================================
rpt_line                          line of every sample in the beat
rpt_tone[12j+11:12j]              tone index of sample j
rpt_data[16j+7:16j]               quantized error I of sample j
rpt_data[16j+15:16j+8]            quantized error Q of sample j
================================  =========================================

The merge gives each line one beat in every eight, in line order. At its
turn a line sends every sample that has reached the merge, up to four.
The order of samples between lines is free.

5. Register map
===============

The AXI4-Lite slave has one 32-bit word per address. The address map is
given below, with byte addresses. Bits [1:0] of an address are ignored.

==================  ===================================  ==================
Region              Byte address                         Access
==================  ===================================  ==================
Gain table          0x00000 + line x 0x4000 + tone x 4   read, write
Error history       0x20000 + line x 0x4000 + tone x 4   read, write
Line registers      0x40000 + line x 0x100 + offset      table 5.2
Global registers    0x40800 + offset                     table 5.3
Anything else       ..                                   SLVERR
==================  ===================================  ==================

A write updates only the bytes whose axi_wstrb bit is 1. A write to a
read-only register or to a read-only field changes nothing and gets
OKAY. Reserved bits read as 0. An access to an unmapped address gets
SLVERR, reads 0 and changes nothing.

5.1 Tables
----------

The gain table word of a tone is given below. Gains are two's
complement with 12 fractional bits, so 0x1000 is a gain of 1.0.

==========  ==========  ====================================================
Bits        Field       Meaning
==========  ==========  ====================================================
13:0        gain I      real part of the tone's tracking gain
27:14       gain Q      imaginary part
31:28       loading     bits per symbol on the tone, 0 to 12
==========  ==========  ====================================================

A loading of 13 to 15 is stored as written and sliced as 12. The error
history word holds the quantized error of the latest sync-symbol tone of
that index, error I in bits [7:0] and error Q in bits [15:8]. Bits
[31:16] are reserved. Both tables keep their contents through every
reset, and their contents are undefined after power-up, so software
writes every gain word that the line uses before traffic starts.

5.2 Line registers
------------------

Each line has the registers below, at 0x40000 + line x 0x100. Offsets
0x1C to 0xFC get SLVERR.

======  ========  ====  ===========  =========================================
Offset  Name      Type  Reset        Fields
======  ========  ====  ===========  =========================================
0x00    CORR      RW    0x00004000   [15:0] correction I, [31:16] correction
                                     Q, two's complement with 14 fractional
                                     bits
0x04    STEP      RW    0x00001214   [4:0] gain step shift sg, [12:8]
                                     correction step shift sc, [16]
                                     pilot-only tracking po
0x08    PROBE     RW    0x00000000   [1:0] probe element of sync-symbol tones
0x0C    RSHIFT    RW    0x00000004   [3:0] report shift sr
0x10    TONES     RO    0x00000000   tones started, modulo 2^32
0x14    SYNCS     RO    0x00000000   sync-symbol tones started, modulo 2^32
0x18    ESAT      RO    0x00000000   tones whose quantized error clipped in
                                     I or Q, modulo 2^32
======  ========  ====  ===========  =========================================

A read of CORR returns the correction register itself. An update that is
still held (section 6.6) is not included.

With po at 1, only the tones of sync symbols adapt the line (section
6.5). po decides nothing but whether a data tone updates its gain and the
correction, so later decisions, reports and error history depend on it
only through those values.

5.3 Global registers
--------------------

The global registers are given below. Offsets 0x08 to 0xFC and every
address from 0x40900 up get SLVERR.

======  ========  ====  ===========  =========================================
Offset  Name      Type  Reset        Fields
======  ========  ====  ===========  =========================================
0x00    IDENT     RO    0x534C4301   block identification
0x04    STATUS    RO    0x00000000   [7:0] line k holds a correction update,
                                     [15:8] line k has a tone between its
                                     start and its gain write-back (tones
                                     waiting at the input do not count)
======  ========  ====  ===========  =========================================

5.4 Transactions
----------------

The slave serves one transaction at a time. A write needs its address and
its data, which may come in either order or together. When a read and a
write are both waiting, the slave takes them in turn, the write first
after a clk_cfg reset. The turn passes to the other kind after every
transaction, OKAY or SLVERR, and a clk_core reset alone keeps it. A read
that is taken after a write gets the value that the write left.
axi_awready, axi_wready and axi_arready are 0 while either clock domain
is in reset.

Every accepted transaction gets exactly one response unless the clk_cfg
domain is reset. A write is accepted once both its address and its data
have been taken. If the clk_core domain alone is reset while a
transaction is accepted and not answered, the transaction is answered
with SLVERR (read data 0), and whether a write took effect is undefined.
A write of which only the address or only the data has been taken when
the clk_core reset begins is either served after the reset or answered
with SLVERR. A response that is already valid stays valid until it is
taken. After a reset of the clk_cfg domain alone, no response is given
for a transaction accepted before it, and the first transaction after it
is answered with its own data.

6. Tone processing
==================

This section fixes every output bit. All values are two's complement
integers. A complex value v has the parts vi and vq, and conj(v) = vi -
j vq. Products of complex values are formed exactly.

6.1 Rounding and saturation
---------------------------

Two operators are used throughout.

* rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s of 1 or more, and v for s
  = 0. Halves round upwards.
* sat(v, n) clamps v into [-2^(n-1), 2^(n-1) - 1].

Both apply to each part of a complex value separately.

6.2 Gain apply
--------------

A tone carries x (16-bit I and Q). Its gain g comes from the gain table
(14-bit parts, 12 fractional bits) and the line's correction c from CORR
(16-bit parts, 14 fractional bits). The partition forms

* y = sat(rnd(x g, 12), 16)
* z = sat(rnd(y c, 14), 16)
* p = sat(rnd(x c, 14), 16)

z is the sliced value, and p and y feed the updates.

6.3 Slicer
----------

Let b be the stored loading, or 12 where the loading is above 12. The
decided point d has parts that lie on a grid of odd multiples of a unit
u. Each axis is sliced on its own to a level index k with the level
coordinate a(k) = (2k + 1 - L) u, for the L levels of that axis:

    k = clamp(floor((v + L u) / (2u)), 0, L - 1)

so a value half-way between two levels goes to the upper one. The grid
for each loading is given below.

===========  ==================  ===========  =================================
b            Constellation       u            Levels on I and on Q
===========  ==================  ===========  =================================
0            one point, d = 0    ..           index 0 on both axes
1            2 points            2^13         L = 2 on I; Q fixed at 0
3            8 points            2^12         L = 4 on I, L = 2 on Q
2m, m=1-6    square, 2^b points  2^(14-m)     L = 2^m on both
2m+1, m=2-5  cross, 2^b points   2^(13-m)     L = S = 3 x 2^(m-1) on both,
                                              less four corners
===========  ==================  ===========  =================================

For b = 1 the Q part of d is 0 and the Q index is 0. For a cross, each
corner that is left out holds C = 2^(m-2) levels in each direction: an
index pair is left out when kI < C or kI >= S - C, and also kQ < C or
kQ >= S - C. If the indices from the two axes fall in a corner that is
left out, one index is moved to the nearest inner level. With B = (S -
2C) u, the excess of an axis is ev = v - B when its index is high and
ev = -B - v when its index is low. The I index moves (to S - C - 1 when
high, C when low) when eI <= eQ, and otherwise the Q index moves in the
same way.

The decision field of the decision word is kI in bits [11:6] and kQ in
bits [5:0].

6.4 Error and report
--------------------

On a tone of a data symbol the reference r is d. On a tone of a sync
symbol r is the probe pilot, a 4-QAM point: with the two bits w =
PROBE[1:0] XOR tone[1:0], ri is +8192 when w[0] is 0 and -8192 when it
is 1, and rq follows w[1] in the same way. Then

* e = z - r (17-bit parts, never clipped)
* q = sat(rnd(e, sr), 8)

q of a sync-symbol tone is the report sample and is written to the error
history. ESAT counts every tone, data or sync, for which qi or qq was
clipped by sat.

6.5 Updates
-----------

A tone of a sync symbol updates its gain and the line's correction. A
tone of a data symbol does so when b is 1 or more and po is 0. Any other
tone of a data symbol updates neither: its gain is written back
unchanged, and its correction update is zero. The updates are

* g' = sat(g - rnd(e conj(p), sg), 14)
* Dc = rnd(e conj(y), sc), applied later as c = sat(c - Dc, 16)

where e conj(p) = (ei pi + eq pq) + j (eq pi - ei pq), and e conj(y)
alike. g' is written to the tone's gain word, with its loading unchanged.

6.6 Order of the correction updates
-----------------------------------

Tone n of a line is always corrected by the updates of the tones up to
n - 2 of that line, at any spacing of the tones. The update of tone n is
applied to CORR right after tone n + 1 has read it. Until then it is held.
A write to CORR replaces the register and discards every update that is
held or still being formed, because those tones read the old value. The
first tone that comes after the write reads the written value.

In transaction terms, each line keeps the register C and at most one held
update H. A tone reads C, then applies H to C if there is one, and its
own update becomes H. A write of CORR sets C and empties H.

7. Ordering where requests meet
===============================

The outcomes below hold wherever two requests meet on one row or
resource. In every case below, a tone taken from the equalizer stream
after an access's response comes after that access.

+------------------------------------+-----------------------------------------+
| Case                               | Outcome                                 |
+====================================+=========================================+
| Two tones of one line on one gain  | in stream order; the later tone reads   |
| row (same tone, or tones t and     | the gain that the earlier one wrote     |
| t + 2048)                          |                                         |
+------------------------------------+-----------------------------------------+
| A tone and a table access on one   | order free: the access is either done   |
| row                                | before the tone reads the row, or after |
|                                    | the tone has written it back, never     |
|                                    | between                                 |
+------------------------------------+-----------------------------------------+
| An AXI read and an AXI write       | taken in turn (section 5.4)             |
| waiting together                   |                                         |
+------------------------------------+-----------------------------------------+
| A write of CORR while an update is | the update is discarded (section 6.6)   |
| held                               |                                         |
+------------------------------------+-----------------------------------------+
| A read of CORR while an update is  | the register without the held update    |
| held                               |                                         |
+------------------------------------+-----------------------------------------+
| A tone and a read of a counter     | order free                              |
+------------------------------------+-----------------------------------------+
| A write of STEP, PROBE or RSHIFT   | order free, with two bounds: each tone  |
| while tones of the line are in     | takes one value of po for both its gain |
| flight                             | and its correction update; once a tone  |
|                                    | has taken the new value, every later    |
|                                    | tone of the line does. sg, sc, PROBE    |
|                                    | and RSHIFT follow the same bounds, each |
|                                    | on its own.                             |
+------------------------------------+-----------------------------------------+

8. Resets
=========

Each reset port is asserted asynchronously and is synchronized into its
own domain. Within 0.6 ns of the fall of rst_core_n, eq_ready, dec_valid
and rpt_valid are 0, and within 0.7 ns of the fall of rst_cfg_n,
axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are 0,
without waiting for a clock edge. Each stays 0
until the logic behind it has been reset, so a master that leaves reset
at the first edge after a pulse of the minimum length sees nothing from
before the pulse. rst_cfg_n resets the clk_cfg logic within four clk_cfg
cycles. rst_core_n clears the AXI4-Lite readies within five clk_core
cycles and resets the core logic two cycles later, so that no transfer
is accepted on the edge at which the logic enters reset. The effects are
given below.

=========================  =================================================
Reset                      Effect
=========================  =================================================
rst_core_n alone           every tone in flight or buffered is dropped; line
                           registers and counters return to their reset
                           values; tables keep their contents; eq_ready is
                           0; the AXI4-Lite port keeps its state, answers a
                           transaction in flight with SLVERR and accepts none
rst_cfg_n alone            the AXI4-Lite port returns to idle and accepts
                           nothing; a transaction in flight gets no response
                           and its table access, if started, completes in
                           the core without a response; traffic goes on
both                       both of the above
=========================  =================================================

A core reset clears the output registers of both streams, so a decision
or report beat that was offered and not taken is withdrawn. The decoder
and the vectoring engine treat the core reset as a reset of their stream.

rst_core_n must be held low for at least 3 clk_core cycles and rst_cfg_n
for at least 2 clk_cfg cycles. No port accepts a transfer while the logic
behind it is in reset. rst_cfg_n is the reset of the AXI4-Lite
interface, so the master holds its valids at 0 while it is asserted, as
AXI requires. In scan shift (scan_mode at 1) both synchronized resets are
held inactive.
