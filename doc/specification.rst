.. ===========================================================================
.. specification.rst: Ruston-SLC architecture and implementation plan
.. ===========================================================================

==========================
Ruston-SLC specification
==========================

1. Design
=========

Ruston-SLC is the upstream slicer and error-capture block of an eight-port
vectored G.fast distribution-point chip. Eight identical line partitions
(``slc_line``, instances u_line0 to u_line7) each serve one G.fast 212a
line of 4,096 tones at 48,000 symbols per second. A partition takes one
equalized tone every four cycles, which is 250 M tones/s against the
line's 197 M, applies the tone's tracking gain and the line's complex
correction, slices against the tone's loading, forms the error against
the decision or the sync-symbol probe pilot, and updates the gain and the
correction. The top level (``ruston_slc``) routes the equalizer stream to
the partitions, merges their decisions and error reports onto two output
streams, and gives AXI4-Lite access to every register and table.

The block is closed on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). A second
grade of the same layout runs clk_core at 1.1 GHz (section 12), and
release 2.1 adds spare cells to both levels (section 13). Release 2.2
repairs three faults of the RTL and one of the hand-off flow and lays
both levels out again (section 14). What is seen at the ports and
registers is specified in the Ruston-SLC interface document, which this
specification does not repeat.

2. Levels, clocks and modes
===========================

2.1 Levels
----------

The block is built in two levels. The partition is hardened once and
placed eight times by the top, which adds its own logic around the
copies. The levels are given below.

=========  ==========  ====================  ==========  ====================
Level      Module      Instances             Own cells   Macros
                                             (estimate)
=========  ==========  ====================  ==========  ====================
Partition  slc_line    u_line0 to u_line7    24,000      12 fakeram_256x64
Top        ruston_slc  one                   14,000      8 slc_line
=========  ==========  ====================  ==========  ====================

The whole block therefore holds about 206,000 cells and 96 SRAM macros.
The top's own logic synthesized to fewer cells than its estimate, so its
planned size is corrected to about 10,500 synthesized cells.

Each level has its own locked sign-off limits, named after its module.
Their main figures are given below.

=========================  =====================  =========================
Limit                      slc_line               ruston_slc
=========================  =====================  =========================
Planned cells (ceiling)    48,000                 28,000
Signal routing             M1 to M6               M1 to M7
Top supply layer           ..                     M9
Static IR drop             0.5%                   1.5%
Clocks                     clk_core               clk_core, clk_cfg,
                                                  related
Port budgets               none                   eq\_, dec\_, rpt\_, axi\_
Tone interval              ..                     at most 4,000
                                                  millicycles
=========================  =====================  =========================

The planned cells of the limits are ceilings, not estimates. Each is set
at twice its level's estimate in the table of levels, because synthesis
settings alone move a level's cell count by about half. The sign-off size
check passes a synthesized netlist of up to 1.5 times the planned figure,
which is 72,000 cells for slc_line and 42,000 for ruston_slc.

2.2 Clocks
----------

The block has two clocks, both top ports. clk_cfg comes from the same
source as clk_core, divided by two outside the block with rising edges
aligned. The clocks are given below.

=========  ===========  ============  =========  =========  =================
Clock      Period,      Period,       Setup      Hold       Drives
           func         shift         uncert.    uncert.
=========  ===========  ============  =========  =========  =================
clk_core   1.000 ns     10.0 ns       30 ps      8 ps       partitions,
                                                            ingress, merges,
                                                            core side of the
                                                            register path
clk_cfg    2.000 ns     10.0 ns       30 ps      8 ps       AXI4-Lite slave,
                                                            cfg side of the
                                                            register path
=========  ===========  ============  =========  =========  =================

The two clocks are timed together as related clocks, with no exception
between them. A path from clk_core to clk_cfg can be launched on the
clk_core edge between two clk_cfg edges, and a path from clk_cfg to
clk_core is captured on the next clk_core edge, so every path between
the domains is timed in one clk_core period. A partition sees clk_core
alone. The periods of the 1.1 GHz grade are given in section 12.1.

2.3 Modes
---------

There are two timed modes, named func and shift. They are given below.

=====  =======  =========  ============================  ==================
Mode   scan_en  scan_mode  Clocks                        Resets
=====  =======  =========  ============================  ==================
func   0        0          clk_core 1.0 GHz, clk_cfg     as in section 5
                           500 MHz
shift  1        1          both at 100 MHz, rising       held inactive
                           edges aligned
=====  =======  =========  ============================  ==================

Capture cycles of a scan test use the functional paths at the shift
clock, so they need no timed mode of their own.

2.4 Scan
--------

Scan is full mux-D scan. Every flop is an ASAP7 SDFH flop, apart from the
first stages inside the reset synchronizers. SDFH has only an inverted
output, so the chains invert, and it has no asynchronous reset, so every
reset is a synchronous input in front of the flop. A chain holds flops of
one clock only, and no chain ends on a reset synchronizer's first stage.

The chains of both levels are given below.

=========  ==============================  ========  ==========================
Level      Ports                           Clock     Contents
=========  ==============================  ========  ==========================
Partition  scan_in[3:0], scan_out[3:0]     clk_core  four chains, one for each
                                                     quarter of the width
Top        scan_in[7:0], scan_out[7:0]     clk_core  chain k: an eighth of the
                                                     top's clk_core flops,
                                                     then the four chains of
                                                     line k in series
Top        scan_in[8], scan_out[8]         clk_cfg   every clk_cfg flop
=========  ==============================  ========  ==========================

Chains are stitched by location after a first global placement. Their
order is delivered with the hand-off views. The spare flops of release
2.1 join the chains in the placement stage (section 13.5).

2.5 Clock gating
----------------

Clock gates are ASAP7 ICG cells behind the clk_gate wrapper, with the
test enable on scan_en, so every flop shifts in the shift mode. Each
datapath stage of a partition is gated by that stage's valid, since a
stage holds a tone in one cycle of four (section 3.3). Each macro's clock
is gated by its registered look-ahead enable, so a macro draws clock
power only in the cycles in which it is enabled.

2.6 Gain width
--------------

The sizing parameter is GAIN_W, the width of each part of the complex
gain. It is planned at 14 and accepted from 12 to 14. Throughput does not
depend on it, but it sets the size of the gain apply and update
multipliers more than any other choice. After the first synthesis it is
set within that range to bring slc_line nearest its estimate of 24,000
cells. The interface document gives the gain word and the update
arithmetic at 14 bits, so a smaller GAIN_W needs its sections 5.1 and 6.5
changed with it.

3. Partition
============

3.1 Units
---------

Each partition holds the units below, one module per file.

===========  ===========  ==================================================
Unit         Module       Function
===========  ===========  ==================================================
Sequencer    line_seq     tone slot ASM chart, every macro edge with
                          look-ahead registered enables, row hazard
                          interlock, table-access slots, line registers
                          other than CORR
Input        line_in      four-entry tone buffer with credit return
Gain apply   gain_apply   y = x g, then z = y c and p = x c
Slicer       slicer       square and cross QAM decision, 0 to 12 bits, and
                          the 4-QAM probe pilot
Error        err_form     e = z - r and the quantized error q
Update       gain_update  g' and Dc, the CORR register and its held update
Gain table   gain_tbl     8 macros, two tones a row
History      err_hist     4 macros, four tones a row
Output       line_out     three-entry decision FIFO and three-entry report
                          FIFO
Wrappers     sram_256x64  fakeram_256x64 with its one-operation check
             clk_gate     ICG cell with its test enable on scan_en
===========  ===========  ==================================================

3.2 Partition ports
-------------------

The partition has the ports below. All are timed on clk_core.

===============  ===  =====  ===============================================
Port             Dir  Width  Function
===============  ===  =====  ===============================================
clk_core         in   1      core clock
rst_n            in   1      synchronous reset, active low, from the top's
                             pipeline register
scan_en          in   1      scan shift enable, test enable of every clock
                             gate
scan_mode        in   1      test mode
scan_in          in   4      chain inputs
scan_out         out  4      chain outputs (0 in the RTL, stitched in layout)
tone_valid       in   1      a tone is delivered in this cycle
tone_data        in   45     {sync, tone[11:0], Q[15:0], I[15:0]}
tone_credit      out  1      one pulse for each line_in entry freed
dec_valid        out  1      decision word ready
dec_ready        in   1      the merge takes the word
dec_word         out  29     {loading[3:0], sync, tone[11:0], decision[11:0]}
rpt_valid        out  1      report sample ready
rpt_ready        in   1      the merge takes the sample
rpt_sample       out  28     {tone[11:0], qq[7:0], qi[7:0]}
acc_valid        in   1      one-cycle strobe of a register or table access
acc_write        in   1      the access is a write
acc_space        in   2      0 gain table, 1 error history, 2 line register
acc_index        in   12     tone index, or word offset in [5:0]
acc_wdata        in   32     write data
acc_wstrb        in   4      byte strobes of a write
acc_done         out  1      one-cycle pulse: the access is complete
acc_rdata        out  32     read data, valid with acc_done
held_update      out  1      CORR has a held update
busy             out  1      a tone is in flight
===============  ===  =====  ===============================================

The access fields are held from the strobe until acc_done, and the top
gives the next strobe no earlier than the cycle after acc_done. The
partition never receives a line register offset above 6.

The top holds four credits for each line. It spends one for each tone it
delivers and gets one back for each tone_credit pulse, which the
partition gives when a tone leaves line_in.

3.3 Pipeline
------------

The pipeline is counted in cycles from P0, the cycle in which the
sequencer starts a tone. A value "registered at Pn" is in a register at
the end of cycle Pn and can be used in Pn+1. A macro "read at Pn" or
"written at Pn" has its enable, row and write data in registers during
Pn, loaded at the end of Pn-1, and acts on the edge that ends Pn. Its
read row is on the macro's output from Pn+1 until that macro's next edge.
The edge timing is detailed in the Ruston-SLC tone sequencer, section 2.
The stages are given below.

=====  ==========================================================  ============
Cycle  Work                                                        Unit
=====  ==========================================================  ============
P0     tone taken from line_in; x, tone, sync registered; gain     line_seq
       address and look-ahead enable registered
P1     gain macro read                                             gain_tbl
P2     bank and half select of the macro output; g, loading and    gain_tbl
       the row's other word registered
P3-P4  y = x g, registered at P4                                   gain_apply
P5-P6  z = y c and p = x c, with c taken from CORR in P5,          gain_apply
       registered at P6; history address and enable registered at
       P5
P6     history macro read (sync tones)                             err_hist
P7     decision, reference and e registered                        slicer,
                                                                   err_form
P8     q formed from e; history row from the macro output merged   err_form,
       with q and registered; decision word and report sample      err_hist,
       enter line_out; e conj(p) and e conj(y) registered          gain_update
P9     g' and Dc registered; Dc applied to CORR or held; gain      gain_update,
       write row registered; history row written                   gain_tbl
P10    gain row written                                            gain_tbl
=====  ==========================================================  ============

The gain write-back lands at P10, 13 cycles after the equalizer accept
when the ingress and the partition are idle, within the bound of 14. At
one tone every four cycles, tone k + 2 reads c in its P5, which is cycle
13 of tone k, four cycles after tone k's update was applied at the end of
its P9. The correction loop therefore closes within 8 cycles with room to
spare.

The history write sits at P9, so that the slicer and the quantizer get a
cycle each. A history read (P6) and a history write (P9) of two tones can
meet only for tones three cycles apart, which the four-cycle slot rules
out.

Each stage register is loaded only when a tone passes that stage, and
tones start at least four cycles apart, so a value registered at Pn holds
from Pn+1 to Pn+4. Units rely on this hold instead of copying values from
stage to stage.

3.4 Tables
----------

A gain row holds tones t and t + 2048: the macro is t[2:0], the row
t[10:3] and the half t[11] (half 0 in bits [31:0]). A history row holds
tones t, t + 1024, t + 2048 and t + 3072: the macro is t[1:0], the row
t[9:2] and the quarter t[11:10] (quarter j in bits [16j+15:16j]). Every
write is a read-modify-write of a whole row, since the macro has no write
mask.

The sequencer enables at most one gain macro and one history macro in any
cycle, and it never gives one macro two operations in a cycle. A tone
that uses a row with a write-back in flight waits until that write-back
is done, and so does a table access. Tones start at least four cycles
apart. A tone read (P1) meets an earlier tone's write-back (P10) only
when the tones start nine cycles apart, and the sequencer then delays
the later start by one cycle. The sequencer also makes no start five
cycles after the previous one, because the next start four cycles later
would meet the write-back of the tone two before and a line with tones
waiting would settle at five cycles a tone. Successive starts are
therefore four cycles apart or at least six. Table accesses take macro
edges that no tone holds.

3.5 Output reservation
----------------------

A tone starts only when line_out has room reserved for its decision and,
on a sync symbol, for its report sample. The reservation is taken at P0
and returned when the word or sample leaves line_out. Three entries keep
the full rate, so backpressure stops new starts, fills line_in and reaches
the equalizer through the credits, and no tone in flight is ever stalled.

4. Top level
============

4.1 Ingress
-----------

The ingress registers each accepted beat into a two-beat skid buffer at
the west edge. Each cycle it dispatches the beat at the head when every
line that the beat needs has a credit and a free delivery register. Each
line has a delivery register, which drives the partition's tone_valid and
tone_data, and a one-tone holding register. When both slots of a beat
belong to one line, slot 0 goes to the delivery register and slot 1 to
the holding register, which moves to the delivery register in the next
cycle while the following beat proceeds. A beat is dispatched in the
cycle after its accept and each tone is delivered one cycle after
dispatch, so P0 is the accept plus 3 when the buffer and the partition
are idle.

eq_ready is registered and is 1 when the skid buffer will have room for
two beats. It stays 0 during the core reset and for four cycles after it,
so that every partition, whose reset comes one register later, has left
reset before the first tone arrives.

4.2 Merges
----------

The decision merge and the report merge follow the slot rules of the
interface document. The decision merge needs no arbiter, since each line
owns one slot in every four beats, which is its peak rate. The report
merge keeps a four-sample packing register for each line, filled from the
partition's report FIFO one sample a cycle, and sends it at the line's
turn (one beat in eight, while the line's peak is one beat in sixteen).

The decision merge takes each line's word into a one-word holding
register as soon as it reaches line_out, and its phase rotation gathers
from those registers. A word therefore leaves line_out at its P9 whatever
the phase, and the line's output reservation returns in time for the start
four cycles later. Without them a word that just missed its phase waited
three cycles, and that line's starts slipped until the gain write-back
took 15 cycles.

Each merge drives its port from a head register and gathers into spare
entries (two for the decision merge, one for the report merge). dec_ready
and rpt_ready reach only the enable of their head register and a register
that copies them. Phase, turn, fill counters, line readies and the spares
are decided from registers, so the merge learns one cycle later that the
head has moved. A spare is written only when it was free at the start of
the cycle, which keeps every beat intact until the port takes it.

4.3 Register path
-----------------

The AXI4-Lite slave runs on clk_cfg in the north strip. It decodes the
address, answers unmapped addresses itself with SLVERR, and passes each
mapped access to clk_core by a request toggle. The core side returns the
response by an acknowledge toggle. clk_cfg is clk_core divided by two
with rising edges aligned, so both toggles and the request and response
registers are timed as synchronous paths and need no synchronizer.

The core side drives the broadcast access bus (acc_*) with a strobe for
the addressed line only, and serves the global registers itself. It keeps
an outstanding-access flag that only the core reset clears, and starts no
new access while one is outstanding.

Each side of the crossing keeps its own state through a reset of the
other domain, as follows.

* While the clk_cfg domain is in reset, the core side copies the request
  toggle into its own copy every cycle, so that no request is seen. An
  access that is outstanding when the clk_cfg reset arrives is marked, and
  its response is dropped when it comes back.
* While the clk_core domain is in reset, the cfg side copies the
  acknowledge toggle into its own copy every cycle, answers an accepted
  transaction that has no response with SLVERR, and accepts no new one. A
  response that is already valid is held until it is taken.

4.4 Resets
----------

rst_core_n and rst_cfg_n each pass through a two-stage reset synchronizer
wrapper (rst_sync) in their own domain. In scan shift, scan_mode holds
the synchronized resets inactive. Every flop of the logic resets
synchronously, since the ASAP7 scan flops have no asynchronous reset. The
synchronized core reset is a lead reset: it clears eq_ready and the
AXI4-Lite readies, and a two-stage reset pipeline (slc_rst_pipe, also
held inactive by scan_mode) gives the core logic its reset two clk_core
cycles later. The cfg side takes the core as in reset from the lead
reset's assertion until the core logic's reset ends. The top drives each
partition's rst_n from the core logic's reset through one more pipeline
register.

Each domain also has a port gate (rst_port_gate), whose flops the reset
port clears asynchronously. The gate holds the domain's valids and
readies at 0 from the start of a reset pulse until the logic behind them
has been reset. Their seven flops (DFFASRHQNx1) have no scan twin and stay
out of the chains. Section 5 gives the effects of each reset and its
minimum length.

5. Resets
=========

5.1 Effects
-----------

Each reset acts on its own domain and leaves the other running. The
effects of each reset on both domains are given below.

================  ==================================  ===========================
Reset             clk_core domain                     clk_cfg domain
================  ==================================  ===========================
rst_core_n alone  Ingress, partitions and merges are  The slave keeps its state.
                  emptied, and every tone in flight   It answers an accepted
                  or buffered is dropped. Line        transaction that has no
                  registers and counters take their   response with SLVERR (read
                  reset values. Tables keep their     data 0), holds a response
                  contents. The outstanding flag is   that is already valid until
                  cleared. eq_ready, dec_valid and    it is taken, and accepts
                  rpt_valid are 0.                    no new transaction.
rst_cfg_n alone   Traffic goes on. An access that is  The slave returns to idle.
                  outstanding is marked, completes    No response is given for a
                  in its partition and toggles no     transaction accepted
                  acknowledge, so its response is     before the reset, and the
                  dropped.                            slave accepts nothing.
both              as for rst_core_n alone             as for rst_cfg_n alone
================  ==================================  ===========================

No port accepts a transfer while the logic behind it is in reset.
eq_ready is 0 while the clk_core domain is in reset. axi_awready,
axi_wready and axi_arready are 0 while either domain is in reset, since
an access needs both. A reset withdraws a decision or report beat that
was offered and not taken.

A table row that is being written when the clk_core reset arrives holds
either its old or its new contents, because every write is a whole row
and the macro's enable is already registered. The reset clears every
enable register in its first cycle, so no macro operation starts after
that.

5.2 Minimum lengths
-------------------

Each reset port is sampled by a two-stage synchronizer (rst_sync) in its
own domain. The first stage can resolve either way on the edge nearest to
either end of the pulse, so a pulse of n clock periods is seen cleanly on
at least n - 1 edges, and the synchronized reset is then low for at least
n - 1 cycles. Every flop of the logic resets synchronously, in the first
cycle in which it sees its synchronized reset low, so a reset of one
cycle clears every register of the domain. The partitions take their
reset from a pipeline register in the top, so each partition is in reset
for as long as the top, one cycle later.

The synchronized reset arrives two or three edges after the pulse begins,
so a pulse of the minimum length can end before the logic behind a port
has been reset. A master that leaves reset at the first edge after the
pulse would then see a response or a ready from before it, and the
ingress would take a beat that the core reset then drops. The port gates
close that gap. Their two stages are cleared by the reset port itself,
and each gate register is cleared by those stages, so every valid and
ready of the domain falls without waiting for a clock edge, within
0.59 ns of rst_core_n and 0.67 ns of rst_cfg_n at SS in the layout of
release 2.2. Sign-off does not time that fall, since its timer follows
no clear arc. A gate register opens
one cycle after the synchronized reset of the logic behind its ports has
ended, so the ports never show a register that the reset has not yet
cleared. The ingress takes a beat only when eq_valid meets the gated
eq_ready. The gates are listed below.

==========  ==========  ================================================
Gate        Clock       Ports held at 0
==========  ==========  ================================================
core, 0     clk_core    eq_ready
core, 1     clk_core    dec_valid, rpt_valid
cfg         clk_cfg     axi_awready, axi_wready, axi_arready,
                        axi_bvalid, axi_rvalid
==========  ==========  ================================================

The latencies below count the edges of the reset's own clock from the
pulse's fall, where edge 1 is the first edge after it. The later figure
holds when the first stage loses edge 1.

=================================  =====================  ==============
Event                              rst_core_n             rst_cfg_n
=================================  =====================  ==============
Valids and readies at 0            within 0.59 ns at SS   within 0.67 ns
                                                          at SS
Synchronized reset low             after edge 2 or 3      after edge 2
                                                          or 3
eq_ready register cleared          at edge 3 or 4         ..
AXI4-Lite ready registers cleared  at the first clk_cfg   at edge 3 or 4
                                   edge from edge 3 or 4
Logic reset                        top at edge 5 or 6,    at edge 3 or 4
                                   partitions at 6 or 7
=================================  =====================  ==============

After the pulse, the synchronized reset ends two edges after its last
cleanly seen edge, the core logic's reset two edges later, and each gate
opens one cycle after the reset of the logic behind it. The AXI4-Lite
readies therefore rise when the slave's first cycle out of reset sets
them, as without a gate, and eq_ready rises four cycles after the core
logic's reset ends.

The minimum lengths follow from what each reset must clear. They are
given below.

===========  ================  =====================  ==========================
Reset        Minimum length    Synchronized reset     Set by
                               low for at least
===========  ================  =====================  ==========================
rst_core_n   3 clk_core        2 clk_core cycles      the clk_cfg side, which
             cycles (3 ns)                            must see the core reset
                                                      on one of its edges
rst_cfg_n    2 clk_cfg         1 clk_cfg cycle        every cfg register, and
             cycles (4 ns)     (2 clk_core cycles)    the core side, which sees
                                                      it on two of its edges
===========  ================  =====================  ==========================

Two clk_core cycles always hold exactly one clk_cfg edge, because the
clk_cfg edges fall on every second clk_core edge. A synchronized core
reset of two cycles is therefore seen by the cfg side on at least one
edge, which is the edge at which it answers with SLVERR and follows the
acknowledge toggle. One clk_cfg cycle of synchronized cfg reset clears
the slave and is seen by the core side on two clk_core edges. Neither
reset has to clear a pipeline longer than one cycle, since every stage
and handshake register resets on its own. The port gates add no length,
since their stages clear for as long as the pulse lasts and each gate
waits for the logic's own reset before it opens.

5.3 Crossing at a reset
-----------------------

The request and acknowledge toggles of section 4.3 each have a copy on
the other side. A toggle takes its reset value with its own domain, and
a copy register must follow it, or a reset of one domain alone is taken
for a request or a response (Ruston-SLC design review, findings R1, L2,
L3 and L6). The copies therefore behave as follows.

* In every cycle in which either domain is in reset, the core side loads
  its copy of the request toggle from that toggle, and the cfg side loads
  its copy of the acknowledge toggle from that toggle. No request or
  response is seen while a reset lasts.
* A copy also loads in the first cycle of its own clock after the other
  domain's reset ends. The toggle takes its reset value at the last edge
  of that reset, which is the same edge at which a reset of minimum length
  gives the copy its last load, so without the extra load the copy would
  keep the old value.
* The core side keeps its outstanding-access flag through a clk_cfg
  reset, and completes a marked access without toggling the acknowledge.

The extra load cannot hide a real request or response, since the other
side accepts no transaction during the reset and needs at least one more
edge after it before a toggle can change.

5.4 Leaving reset
-----------------

The top leaves the core reset one cycle before the partitions. eq_ready
stays 0 for four cycles after the core logic's reset ends, so the first tone
reaches a partition at least four cycles after the partition has left
reset. The first access strobe after a core reset needs a transaction
accepted on clk_cfg and carried across by the request toggle, which
takes more than the one cycle by which the partitions trail the top.
After a cfg reset alone, the first transaction that the slave accepts
gets its own response, because the response of a marked access is
dropped.

Both synchronized resets are held inactive by scan_mode in the shift
mode, so the chains shift through every flop.

6. Floorplan
============

6.1 Partition
-------------

A partition is a wide, short block of about 256 x 56 um. Its twelve
fakeram_256x64 macros (16.72 x 42.0 um, signal pins on the left edge on
M4, supply pins as M4 bars across the macro) stand unrotated along the south long edge as six
facing pairs. Each pair is a mirrored macro, a stripe and an unmirrored
macro, so that both macros' pins face the stripe. The four gain pairs
are at the west and the two history pairs at the east, with a logic
column between them for the update loop. A logic band runs along the
north long edge and holds the datapath. The regions are given below.

===========  =============  =====  ==========  ================================
Region       Size (um)      Count  Area (um2)  Contents
===========  =============  =====  ==========  ================================
Macro        16.72 x 42.0   12     8,427       gain table (8), error history
                                               (4)
Stripe       5.0 x 42.0     6      1,260       macro input registers, macro
                                               clock gates, hold buffers
Column       24.0 x 42.0    1      1,008       gain and correction update
Band         254.6 x 16.0   1      4,074       line_in, gain apply, slicer,
                                               error former, line_out,
                                               sequencer
===========  =============  =====  ==========  ================================

The width and height follow from the macros:

* width: 6 pairs x (2 x 16.72 + 5.0) + 24.0 = 254.6 um
* height: 42.0 + 16.0 = 58.0 um

The core is snapped up to the ASAP7 placement grid (rows of 0.270 um,
sites of 0.054 um), which makes it 254.66 x 58.05 um and gives the band
59 rows. A margin of 0.54 um on each side makes the outline 255.7 x
59.1 um, the planned partition of about 256 x 58 um. Stripes are
kept to about 5 um. Wider stripes hold much of the free area but little
logic, which leaves the band above 65% (Ruston-SLC design review, finding
R9). Fakeram inputs need about 50 ps of hold at every corner, and
the stripes leave room for those buffers next to the pins.

6.2 Utilization
---------------

Logic-area utilization is the standard-cell area, taps included and fill
and decap cells excluded, divided by the core area less the macro area. It is measured at
the floorplan and again after routing. The core is set by explicit size,
never by the flow's utilization setting, since that setting counts the
macros and would build a partition of about 256 x 84 um.

The planned figures are derived below. The share of each region is an
estimate until the first synthesis gives the cell area of each unit.

=================================  ===========  ===============================
Quantity                           Value        Derivation
=================================  ===========  ===============================
Core area                          14,769 um2   254.64 x 58.0
Macro area                         8,427 um2    12 x 16.72 x 42.0, 57.1% of
                                                the core
Free area                          6,342 um2    core less macros
Standard-cell area                 3,552 um2    56% of the free area
Logic-area utilization             56%          the starting target
Stripes                            60%          756 um2 in 1,260 um2
Column                             60%          605 um2 in 1,008 um2
Band                               54%          2,191 um2 in 4,074 um2
Sign-off utilisation_pct           81%          (3,552 + 8,427) / 14,769
=================================  ===========  ===============================

The first synthesis of the full partition gave less cell area than this
estimate, 3,053 um2 of cells and taps after the scan swap, which is 48.0%
on the 16 um band. The band was therefore cut to 12.5 um, which keeps the
column and the stripes as planned. The core is then 254.66 x 54.54 um and
the outline 255.744 x 55.620 um, which gives 14,224.5 um2. The locked
limits of slc_line hold the die area to at most 14,250 um2, a goal fixed
with this outline at RTL freeze.

The starting figure is taken on the database that the stitch stage hands
to placement. It holds every cell and tap after the scan swap and the
power stage, and no fill, and placement has not yet added or resized a
cell. The floorplan check reads that database beside the placed and the
routed DEF. It holds the starting figure to 56% within the tolerance
derived below, and the placed figure between 54% and 65% with no region
above 65%. The routed figures are reported beside them and not judged
(section 12.3).

The tolerance is half the step that one row of core height makes. The
core width is set by the macro pairs, the stripes and the column, so the
band height is the only free dimension, and it moves in whole rows of
0.270 um. One row more or less changes the free area by the core width
times the row height. The best row count for a given netlist therefore
always lands within half of that step of 56%, and a figure outside it
means that the core has the wrong number of rows. A change of width by
one site would move the figure by only 0.03 points, but the width is not
free. The check computes the step from the core that it reads. The
derivation for the present core is given below.

=================================  ============  ==============================
Quantity                           Value         Derivation
=================================  ============  ==============================
Core                               254.664 x     4,716 sites of 0.054 um by
                                   54.540 um     202 rows of 0.270 um
Core area                          13,889.4 um2  254.664 x 54.540
Free area                          5,462.5 um2   core less 8,426.9 um2 of
                                                 macros
One row of core height             68.76 um2     254.664 x 0.270, 1.26% of
                                                 the free area
Step at the target                 0.70 points   56% x 68.76 / 5,462.5
Tolerance                          0.35 points   half a step, so 55.65 to
                                                 56.35%
=================================  ============  ==============================

The figures measured on that floorplan are given below. Each is from the
floorplan check's run on the layout of the build of commit d62be03. The
starting figures come from the stitch stage's database, and the others
from the placed and routed DEFs.

=================================  ============  ==============================
Quantity                           Value         Measured at
=================================  ============  ==============================
Cells and taps                     3,065.0 um2   before placement
Logic-area utilization             56.1%         before placement
Sign-off utilisation_pct           82.7%         before placement
Logic-area utilization             58.9%         placement
Band, column, stripes              62%, 60%,     placement
                                   49 to 52%
Logic-area utilization             60.6%         routing
Sign-off utilisation_pct           84.5%         routing
=================================  ============  ==============================

No region may be above 65% at the floorplan. Sign-off's utilisation_pct
counts the macros as used area, so it reads about 81% for the same
floorplan. Both figures are reported side by side (Ruston-SLC design
review, finding R13).

6.3 Partition pins
------------------

The partition's pins follow the data flow. Tones enter on the short west
edge, decisions and reports leave on the short east edge, and the access
bus is in the middle of the north (band) edge. The pins are given below.

=============================  =====================================  =====  ======
Edge                           Ports                                  Pins   Layer
=============================  =====================================  =====  ======
West, band part                tone_valid, tone_data, tone_credit     47     M4
East, band part                dec_valid, dec_ready, dec_word,        61     M4
                               rpt_valid, rpt_ready, rpt_sample
North, middle 28 um            acc\_ ports, held_update, busy         87     M5
North, west of the access bus  clk_core, rst_n, scan_en, scan_mode    4      M5
North, at the chain ends       scan_in, scan_out                      8      M5
Over the whole block           VDD, VSS                               ..     M6
=============================  =====================================  =====  ======

The west and east pins stay within the band, since the macros block M1 to
M4 over the rest of those edges. Chain k runs over the k-th quarter of the
width, from scan_in[k] at its west end to scan_out[k] at its east end.

6.4 Top
-------

The top is a 2:1 rectangle of 536.004 x 267.84 um. It holds two columns of
four partitions, lines 0 to 3 in the west column and lines 4 to 7 in the
east column, from south to north. The rows alternate R0 and MX, so that
rows 0 and 1 face one channel with their band edges, and rows 2 and 3
another. Rows 1 and 2 face each other with their macro edges. The regions
are given below.

========================  ===============  ======================================
Region                    Size (um)        Contents
========================  ===============  ======================================
West margin               5.94 x 267.84    ingress, eq\_ port registers
Column channel            9.9 x 267.84     repeaters, clk_core trunk
East margin               8.64 x 267.84    decision and report merges, dec\_ and
                                           rpt\_ port registers
South strip               536.004 x 2.16   east-west buses
Row channels 0/1 and 2/3  536.004 x 9.9    east-west buses, access bus to the
                                           band edges, repeaters
Row channel 1/2           536.004 x 9.9    east-west buses, repeaters
North strip               536.004 x 13.5   AXI4-Lite slave, core side of the
                                           register path
========================  ===============  ======================================

The sizes above are those that the floorplan script draws. Snapping the
partitions to the track grid moves them by up to 40 nm, so the layout's
west margin is 5.952 um, its east margin 8.676 um, its column channel
9.888 um, its row channels 9.864 to 9.936 um and its north strip
13.464 um. The channels stay within their 10 um limit.

The width is set by the two partition columns, the column channel and the
two margins, and the 2:1 outline then sets the height. Each micron taken
off a margin therefore takes a micron off the width and half a micron off
the height. The margins are sized from what they hold at the
end of routing: the top's own registers, merges and port registers, the
repeaters and hold buffers that join their regions, the clock buffers of
their registers, and the taps. Each margin is held to 60% at the end of
routing, the density planned for the partition's column and stripes and
below the 65% to which the partition's regions are held (section 6.2).
A margin's rows stop 0.54 um short of the die edge and 0.54 um short of
the partitions, so its region is 1.08 um narrower than the margin, and
the margins are whole sites of 0.054 um. The regions run the height of
the core, 266.76 um.

The contents below were measured at the end of routing on the outline
with margins of 6.0 and 8.5 um. With the repeater settings of this
release, the same margins at 12 um held 726.7 and 1,159.5 um2, so a
narrower margin draws in more of the repeaters beside it, and the
contents are taken from the narrower trial. Release 1.0 held more (819
and 1,323 um2), because its placement left about 8,500 repeaters on the
top (run record Ruston-SLC top-level repeaters).

=================  ==========  ==========  ===========  =======  ========
Region             Cells um2   At 60% um2  Region (um)  Margin   Sites
=================  ==========  ==========  ===========  =======  ========
West margin        759.7       1,266       4.75         5.83     110, so
                                                                 5.94 um
East margin        1,203.7     2,006       7.52         8.60     160, so
                                                                 8.64 um
=================  ==========  ==========  ===========  =======  ========

The west margin at 108 sites (5.832 um) held 773.7 um2 at the end of
routing, 61.0%, because it drew in more repeaters again, so 110 sites
were kept, which hold 757.3 um2 at 58.4%.

The east margin stays the wider one because it holds the 1,631 registers
of the two merges (597 um2) and their 410 um2 of logic, against the
ingress's 971 registers (355 um2). Each margin also carries one M5 pair
1.5 um from the partitions (section 8.1) beside a pair of the regular
10.8 um pitch, and its edge's pins on M4 (100 on the west edge and 189 on
the east edge, at two tracks or more), and neither binds: a pair takes
0.31 um, and 267 um of edge holds over 2,700 pin places. The ports behind
the pin counts are listed in the Ruston-SLC interface, section 1 (Ports).
The east edge carries the decision stream (68 pins) and the report
stream (121 pins), whose keep, line and tone fields come beside its 64
data bits.

The north strip takes what the 2:1 outline leaves over four partition
rows, three row channels and the south strip, 13.5 um. Its 262 um2 of
cells would need about 440 um2 of rows at 60%, under 1 um over its
width, so the strip does not bind the outline. The flow holds it to at
least 4.32 um, which the clock and reset pins, the clk_core trunk's
entry and the AXI4-Lite registers at their pins need.

The density of each region, cells and taps over its rows, is given
below for release 1.0 (12 um margins, 18.36 um north strip) and for the
present outline. Release 1.0's figures were counted the same way on the
routed database of its clean build, and the others come from the flow's
density reports in the clean build of release 1.1.

=================  ===============  ===============  ===============
Region             Release 1.0      Start of         End of routing
                   end of routing   placement
=================  ===============  ===============  ===============
West margin        28.1%            48.9%            58.4%
East margin        45.4%            51.7%            58.7%
North strip        2.9%             2.6%             4.1%
=================  ===============  ===============  ===============

The outline follows from the partition's outline, the channels and the
margins, and is snapped to the placement grid:

* width: 5.94 + 255.744 + 9.9 + 255.744 + 8.64 = 535.968 um, snapped up
  to 536.004 um (whole pairs of sites)
* height: 536.004 / 2 = 268.002 um, rounded to whole pairs of rows,
  267.84 um, of which the north strip takes 267.84 - 2.16 - 4 x 55.62 -
  3 x 9.9 = 13.5 um

The height is whole pairs of rows (0.54 um) and the width whole pairs of
sites, so the outline is 2:1 to within half a pair of rows: the height
lies 0.162 um under half the width (ratio 2.0012). An exact 2:1 outline
on both grids needs a width in steps of 1.08 um, here 536.76 um, which
would add 0.756 um to a margin for nothing. The layout check of the top
holds the height to half the width within 0.27 um.

The outline of 536.004 x 267.84 um gives 143,563 um2, 3.5% less than the
148,731 um2 of release 1.0. The locked limits of ruston_slc hold the die
area to at most 148,800 um2.

Channels are 9.9 um so that snapping the partitions to the track grid
keeps them within the 10 um limit. The placements are given below, with
the lower left corner of each partition's outline, as the routed layout
has them.

=====  =======  ===========  ==================  ==================
Row    y (um)   Orientation  West (x = 5.952)    East (x = 271.584)
=====  =======  ===========  ==================  ==================
0      2.160    R0           u_line0             u_line4
1      67.716   MX           u_line1             u_line5
2      133.200  R0           u_line2             u_line6
3      198.756  MX           u_line3             u_line7
=====  =======  ===========  ==================  ==================

The top's pins are given below.

======  ====================================================  =====  ======
Edge    Ports                                                 Pins   Layer
======  ====================================================  =====  ======
West    eq\_ ports                                            100    M4
East    dec\_ and rpt\_ ports                                 189    M4
North   axi\_ ports, and over the column channel clk_core,    124    M5
        clk_cfg, rst_core_n and rst_cfg_n
South   scan_in and scan_out of chain k under line k, and     20     M5
        under the column channel scan_en, scan_mode and
        chain 8
======  ====================================================  =====  ======

Each data input is captured and each data output driven by a register
placed next to its pin. The clock, reset and scan pins are not.

6.5 Routing layers
------------------

The routing layers of both levels are given below. M8 and M9 carry power
only.

=========  ==========  ============================  ==========================
Level      Signals     Supply                        Note
=========  ==========  ============================  ==========================
Partition  M1 to M6    M1 and M2 rails, M5 and M6    macros block M1 to M4 over
                       straps                        their area
Top        M1 to M7    M1 and M2 rails, M5 to M9     only M7 (vertical) crosses
                       straps                        a partition
=========  ==========  ============================  ==========================

6.6 Routing tracks
------------------

Track counts are taken from the ASAP7 technology LEF and the platform's
track grid. The preferred directions and pitches are given below.

=====  ==========  ============  ===============
Layer  Direction   Pitch (um)    Tracks per um
=====  ==========  ============  ===============
M2     horizontal  7 per 0.270   25.9
M3     vertical    0.036         27.8
M4     horizontal  0.048         20.8
M5     vertical    0.048         20.8
M6     horizontal  0.064         15.6
M7     vertical    0.064         15.6
=====  ==========  ============  ===============

A row channel of 9.9 um therefore has 206 M4 and 154 M6 tracks, 360 in
all. The north strip has 157 and the south strip 78. M2 is left to the
cells in the channels. Over a partition the top has only M7, which runs
vertically, so every east-west wire of the top runs in a channel or a
strip.

Each row has 47 east-west wires over the west column, which carry the
east partition's tones from the ingress, and 61 over the east column,
which carry the west partition's outputs to the merges. The two rows that
share a band-facing channel can route all their wires in it, and the
other channel and the strips take the rest where that channel is
crowded. The access bus and clocks come down from the north strip, and
the scan chains up from the south edge, on M7. The count at each
crossing line is given below (Ruston-SLC design review, finding R6).

=====================================  =====  ===========================  ======  ====
Crossing line                          Wires  Layers                       Tracks  Use
=====================================  =====  ===========================  ======  ====
Partition west edge, band part         47     M4 over 16 um                333     14%
Partition east edge, band part         61     M4 over 16 um                333     18%
Partition north edge, access bus       87     M5 over 28 um                583     15%
One macro pair to the band             204    M5 over the pair (38.4 um),  939     22%
                                              M3 in the stripe
Top, band-facing channel, west column  94     M4, M6 over 9.9 um           360     26%
Top, band-facing channel, east column  122    M4, M6 over 9.9 um           360     34%
Top, every corridor, west column       188    M4, M6 in three channels     1,315   14%
                                              and two strips
Top, every corridor, east column       244    as above                     1,315   19%
Top, access bus over row 3             195    M7 over 255.7 um             3,996   5%
=====================================  =====  ===========================  ======  ====

A macro pair's 204 wires are the two read rows (128), one write row (64)
and the address and enables (12). The access bus that crosses the north
row of a column holds the 51 shared bits and 36 bits for each of the
column's four lines, since the north row's own pins face the channel
below it. Pins are placed at least two tracks apart, which halves the
usable tracks at the partition edges and leaves the busiest, the east
edge, at 37%.

7. Clocks
=========

7.1 Partition tree
------------------

The partition's clk_core pin is in the middle of the band edge. Its tree
runs along the band and branches into the column and each stripe. The
datapath stages hang below their stage-valid clock gates, and each macro
below its own gate in its stripe. The macros' clock pins are balanced with
the registers of their stripe, not on a separate macro tree, because
those registers launch the macro inputs.

A macro's gate takes the look-ahead enable, which is steady through the
whole cycle before the macro's edge, so the gate meets its setup with
almost a full cycle. Gated and free branches are balanced together.

No wire of the partition's tree runs over 50 um. Without that limit the
tree of release 2.1 hung four leaves up to 75 um away on one buffer
below a gate whose registers reach from the first stripe to the column,
and read 64.9 ps (run record Ruston-SLC spare cluster placement,
section 2).

The sign-off limit on clock slew is 60 ps at the registers' clock pins,
and sign-off measures it at TT only, in both modes alike. The
partition's eco stage holds every pin of its clock network, buffer
inputs included, to 60 ps at SS on the router's extraction, and the
views stage measures the same pins on sign-off's extraction at each
corner. The worst figures of the clean build of release 1.2 are given
below in ps.

==========================================  ===========  ======  ======  ======
Measurement                                 Pins         SS      TT      FF
==========================================  ===========  ======  ======  ======
Sign-off clocks check                       registers    ..      35.8    ..
Eco stage, router's extraction              all 2,128    58.1    ..      ..
Views stage, sign-off's extraction          all 2,128    60.8    54.0    52.2
==========================================  ===========  ======  ======  ======

At SS on sign-off's extraction two buffer inputs (clkbuf_leaf_3__02709_/A
and clkbuf_leaf_4__02709_/A) read 60.8 and 60.6 ps, over the limit, while
the eco stage read the same tree within it on the router's extraction.
The registers' clock pins are not measured on their own at SS.

7.2 Top tree
------------

The clk_core port is in the middle of the north edge. The top's tree
drives its own registers in the margins and strips and the clock pins of
the eight partitions. Each partition's routed timing view gives the
insertion delay from its clock pin to its registers. The top's tree is
balanced to those views, so that a partition pin is reached earlier than
the top's own registers by that delay, and the registers on both sides of
every boundary are clocked together. A tree balanced to a view from an
earlier stage than routing would leave the top's hold short, so the top
is built only against routed partition views.

Most of the top's registers stand in long, narrow regions: 1,631 in the
east margin's 7.56 um of rows, 972 in the west margin's 4.86 um and 116
in the north strip. The tree builder legalizes its buffers outside the
regions, and beside a margin only the row channels and the south strip
have free rows, so the builder alone drives a margin from four heights
65 um apart. Each region's clk_core registers are therefore hung in runs
of 24, in order along the region, on a tap placed at the centre of the
run, and the builder drives the 114 taps. A clock buffer whose loads all
lie in one region joins that region and is placed at the centre of its
loads. The taps are LVT cells, like the rest of the tree.

The builder balances a partition pin against the view's latest register
(187 ps at SS), while the view's registers lie between 156 and 187 ps
behind the pin, about 171 ps on average. One buffer in front of each
partition pin makes up the difference, so that the partitions' registers
and the top's own meet on average.

The tree is built on placement estimates, which set the partitions and
the top's registers up to 10 ps apart once the tree is routed and
extracted, so the eco stage balances it again on the extracted clock, at
SS in release 1.2 and at SS and FF from release 2.0. Each partition's
views give the mean late latency of all its registers and of the
registers that launch its access outputs. The cell
in front of every partition pin is chosen among the LVT buffers so that
the mean of the partition pins' arrival and the first latency comes
nearest the mean arrival of the top's own clk_core registers. The
register core's captures of the access outputs (51 registers) hang on
taps among the core's other registers, and a group of them on one clock
net that lies more than 6 ps before the partitions' access registers
gets BUFx2 cells in front of its loads until it lies within 6 ps.

From release 2.1 at commit e8deb53 the views give these latencies, and
those of the partition's interface registers (the registers that capture
the ingress, ready and reset inputs and launch the credit and merge
outputs), each at clk_core pin slews of 0 to 40 ps. A partition
register's latency grows by about 0.3 ps for each picosecond of slew at
its pin at SS, and the top drives the pins at 15 to 17 ps there, so the
eco stage reads the latencies at the slew that it drives. It then
balances each margin on the boundary clocks' own terms: the west margin
on its ingress and credit registers, the east margin on its merge and
ready registers, each against the partitions' registers of the same
interface, midway between early and late. A margin is judged on the
worse of its two classes at SS and FF. The tap cells of a margin are
chosen first; a margin still early by over 6 ps at both corners gets a
buffer in front of each tap; and a margin with a class still over 2 ps
has every clock buffer whose registers are all the margin's sized, from
the highest one down, and then the taps of its interface registers one
by one. The eco stage's figures then lie within 1 ps of the boundary
check's class means. The run record Ruston-SLC spare cluster placement,
section 6, gives the runs that led to this rule.

The reset pipeline's eight last registers drive the partitions' rst_n
pins. They stand in no region and hang on taps among the top's other
registers, so they launch before the partitions' reset registers
capture. While the reset class is early by over 4 ps at both corners,
the eco stage puts a buffer in front of each one's clock pin, placed at
the register, and gives the eight together the LVT or SLVT buffer that
brings the class's larger error down most. The SLVT cells are offered
because the lightest LVT buffer overshoots the class at SS.

The figures of the tree are given below, from the whole sign-off runs
of the clean builds of releases 1.0, 1.1 and 1.2. Skew is the spread of
the top's register arrivals at SS, the mean arrival is that of the
registers behind the clk_core ports, and flat setup and hold are those of
the project's flat timing. Setup and hold are those of the functional
mode.

==============================  ===========  ===========  ===========
Figure                          Release 1.0  Release 1.1  Release 1.2
==============================  ===========  ===========  ===========
Clock skew at SS                37.1 ps      53.1 ps      31.1 ps
Clock-pin slew at TT, worst     33.3 ps      51.3 ps      20.8 ps
Port skew at SS                 11.8 ps      33.4 ps      13.5 ps
Mean clk_core arrival at SS     357 ps       375 ps       384 ps
Setup at SS, top on views       +66.4 ps     +64.3 ps     +54.8 ps
Setup at SS, flat               +48.9 ps     +15.1 ps     +48.9 ps
Hold at FF, flat                +10.4 ps     +10.9 ps     +2.8 ps
==============================  ===========  ===========  ===========

Clock-pin slew is sign-off's figure at the registers' clock pins at TT,
against the limit of 60 ps (section 7.1). Sign-off gives no clock figure
at SS for the top, and the top's flow measures none, so the top's slew
at the slow corner is not measured. The clock paths printed in the SS
timing reports of release 1.2 reach 62.4 ps at the output of
clkbuf_2_0__f_clk_core, near the root, and at most 30.2 ps at a
register's clock pin, but they cover only the printed paths.

Flat hold at FF is set by input ports such as eq_data[73]. Flat timing
counts their port budgets from a partition register, and at FF the top's
registers follow the partitions' by more than at SS, because the top's
tree is mostly wire, whose delay falls less than the cells' from SS to
FF, while the balance is struck at SS.

Sign-off judges setup and hold in the functional and the shift mode at
SS, TT and FF. In the shift mode of release 1.2, hold at FF reads
+10.7 ps at the top and +10.9 ps in the partition, on the same paths as
in the functional mode, since hold does not depend on the period. Setup
at SS reads +900.1 ps at the top, on the reset input rst_core_n, and
+7,421 ps in the partition.

Boundary arrivals. A boundary path runs between a top register and a
partition register. Both levels budget it as if the two were clocked at
the same time: the partition's port budgets count from the mean clock
arrival at its own registers with a minimum delay of 0 ps (section 9.2),
and the top reaches the partition's registers through the view. A
difference between the two arrivals moves the path's setup and hold
slack by the same amount in opposite directions, and the partition's own
run does not see it.

The boundary script bounds the balance between the levels' clocks at SS.
It times the top flat with each copy's own parasitics, takes the worst
setup path to every capturing register across a partition boundary, and
gives the clock arrival at both registers. The difference is the
capturing register's arrival less the launching one's. The mean of each
class is held to 10 ps either way, the hold margin that each level keeps
(section 7.4), because a class clocked apart on average moves the hold
of every path in it by that much. A single path is held to 30 ps either
way, the setup uncertainty that each level keeps for clock effects that
its own timing does not see. Scan links are timed in shift mode as a
class of their own, and a path that fits no class fails.

These limits bound the balance. They do not show hold. The path that
sets a register's hold can come from another launching register than its
worst setup path, and at FF the top's registers follow the partitions'
by more than at SS. Hold on single paths is judged by each level's own
hold check and by flat timing at FF (section 10.5), which times every
boundary path with the clock arrivals of both sides and the 8 ps of hold
uncertainty. Setup on single paths is judged likewise by flat timing at
SS, which keeps the 30 ps of setup uncertainty over the real difference.
No run of the boundary script at FF exists, and no limit on the hold of
a single path.

The classes and their figures are given below for the clean builds of
releases 1.1 and 1.2. The script was written after release 1.1 was
signed off (Ruston-SLC design review, finding L29), and that release's
figures were read from its layout afterwards. Its merges out class
exceeds both limits (marked with an asterisk).

===============  =====  =================  =============  =============
Class            Paths  Top's registers    Release 1.1    Release 1.2
                                           mean/worst     mean/worst
===============  =====  =================  =============  =============
Ingress in       1,457  u_ingress          -0.4/-23.3     -3.9/-26.4
Credits out      8      u_ingress          +8.6/+16.4     +4.2/+17.7
Merges out       1,168  u_dec_merge,       +17.3*/+52.5*  +3.2/+26.4
                        u_rpt_merge
Ready in         509    u_dec_merge,       -5.2/-18.0     -4.5/-27.5
                        u_rpt_merge
Access in        432    u_reg_core         -0.6/-10.2     -9.2/-24.5
Access out       51     u_reg_core         +4.7/+28.9     +3.0/+23.8
Reset in         1,570  u_rst_pipe         -3.3/-24.9     +0.0/-20.2
Scan in (shift)  8      any                -4.0/-12.7     +1.2/-8.8
===============  =====  =================  =============  =============

The access bus into the partitions lies closest to its limit. Its
launching registers in the register core are clocked about 9 ps after
the partitions' access registers, which the balance of the access
captures does not move.

7.3 clk_cfg
-----------

The clk_cfg port is next to clk_core on the north edge, and its tree
serves only the north strip. It is built after the clk_core tree. Its own
tree takes about 70 ps at SS, and the clk_core registers about 390 ps,
because they wait for the partitions' trees. BUFx4 cells therefore go in
one at a time between the clk_cfg pin and its tree, each joined to the
north strip beside the pin, until the two mean arrivals at the slow
corner lie within half a cell's delay. The rule is applied on placement
estimates. Routing moves the two clocks by different amounts, so the
difference left after extraction is larger, and the crossing is timed
with it as part of the synchronous paths of section 2.2.

The two clocks enter at separate ports and share no part of their trees,
so every crossing check takes each clock's whole latency under the 5%
derates, the delay cells included. The cells' part of that cost is half
the spread of their late and early delay. Of it, 5% of the nominal delay
comes from the derates, which cost the same for every picosecond of
delay whatever cells make it. The rest comes from the slews, which the
late and early analyses see differently and which depend on the cells
chosen. In the table below that part is about 3 ps at SS and 1 ps at FF,
for example 21 ps at SS in release 1.1 against the derates' 18.4 ps on a
nominal 367.5 ps. The figures are from the sign-off extraction of
release 1.1 and of layout run top_tree_5.

==================================  ============  ============  ============  ============
Figure                              1.1 at SS     1.1 at FF     Run 5 at SS   Run 5 at FF
==================================  ============  ============  ============  ============
Delay cells                         13            13            14            14
Their delay, late / early           389 / 346 ps  222 / 199 ps  367 / 326 ps  213 / 190 ps
Their cost under the derates        21 ps         12 ps         20 ps         11 ps
Mean arrival, clk_cfg / clk_core    442 / 375 ps  255 / 231 ps  417 / 392 ps  243 / 242 ps
Worst crossing setup                +247 ps       +594 ps       +234 ps       +610 ps
Worst crossing hold                 +60 ps        +29 ps        +48 ps        +24 ps
==================================  ============  ============  ============  ============

In release 1.1 the cells were legalized in the row channel 67 um below
the pin, outside the north strip, so the routed chain came out 67 ps
late against clk_core at SS. Legalized beside the pin, it is 24 ps late
at SS and within 1 ps at FF, because the clk_core arrival that sizes it
is read on placement estimates, which lie about 18 ps over the routed
figure at SS. The crossing's worst check is hold at FF from clk_core to
clk_cfg, which hold repair keeps over the 10 ps margin of section 7.4.

In release 1.2 (layout run top_tree_10) the chain again holds 14 cells.
On placement estimates it ended with the clk_cfg registers at 419.7 ps
on average at SS against 410.3 ps for clk_core, 9.4 ps apart, within
half a cell (about 13 ps), so the rule holds where it is applied. On the
sign-off extraction the clk_core registers arrive at 384.4 ps on average
at SS, 25.9 ps under the estimate, and the clk_cfg registers at
416.4 ps, 32 ps later, and at 236.7 and 243.0 ps at FF. The crossing is
timed as synchronous paths and meets both checks. In the functional mode
its worst setup is +224.1 ps at SS (u_axi_slave.req_toggle to
u_reg_core.acc_wdata[20]) and its worst hold +14.5 ps at FF
(u_reg_core.ack_toggle to u_axi_slave.ack_seen), while hold at FF is
+10.7 ps at worst over the whole top. The chain is not sized again on the
extracted clock, as the cells in front of the partition pins and the
access captures are in the eco stage (section 7.2).

From release 2.0 the eco stage sizes each cell of the chain, from the pin
on, to the LVT buffer that brings the larger of the two corners'
differences from clk_core's mean down most, on the extracted clock. From
release 2.1 at commit e8deb53 it does so last, after every change to
clk_core's tree, in two passes: sized before the margins' balance, the
chain of release 2.1 at commit 1ec0ecd stood 12.4 ps before clk_core at
FF once that balance had moved clk_core's mean. The chain is all cells,
and its delay falls more from SS to FF than clk_core's tree, which is
largely wire, so the two corners' differences lie 17 to 18 ps apart and
the best chain stands about 9 ps from clk_core at each: +8.5 ps at SS and
-8.9 ps at FF in the eco stage's extracted report of the development
build of commit e8deb53, against the 10 ps target.

The tree stage sets the chain's length on placement estimates, before the
eco stage's balance moves clk_core's mean by about 11 ps at SS. Before
it sizes the chain, the eco
stage therefore adds a BUFx4 at the pin while clk_cfg is off by over 6 ps
at either corner and early by over 4 ps on the mean of the two corners.

7.4 Hold margin
---------------

Each level keeps a hold slack of at least 10 ps at the fast corner
(Ruston-SLC design review, finding R10), on the functional mode's paths at
the top and on those of both modes in the partition. Both levels are
repaired to 12 ps. The port budgets count from the register nearest the
mean clock arrival, which moves with the tree's wires, with extraction
and with the balance of the margins, so each level's eco stage reads its
constraints on the extracted, final tree before it repairs hold, and the
top's route stage reads them on the global routes' estimates. Sign-off times one corner
at a time and takes the register nearest the fast corner's own mean,
while a session with both corners takes the one nearest both. The eco
stages therefore move the inputs' minimum delays by the fast corner's
arrival at the register that they take against the one that sign-off
takes, where the former is the later. The partition's eco stage reads
its own extraction, which read an input's hold 1.2 ps better than
sign-off's on the same reference register. The slack is read after the
hold uncertainty of 8 ps that the constraints of both levels set, so the
margin is kept over and above that uncertainty. The top is repaired against the partitions' fast
views. The views are written one corner to a session, from constraints
without set_driving_cell, because a view written with several corners
loaded, or with the port driver counted, hides hold misses at the top.

The margin must cover what a level's own run does not see. Its terms are
given below with the figure each was given or measured at.

==================================  ===========================================
Term                                Figure
==================================  ===========================================
Step to flat timing, partition      4 to 6 ps, planned
Step to flat timing, top's inputs   7.9 ps in release 1.2
Extraction, partition               1.2 ps, the router's against sign-off's
Extraction, top                     none, since the flow reads sign-off's
Balance of the levels' clocks       up to 10 ps on a class mean at SS
                                    (section 7.2)
==================================  ===========================================

The terms do not fit within 10 ps at their bounds, since the limit on
the balance alone takes the whole margin. The margin is therefore no
proof of hold across the levels. Flat timing at FF, with each copy's own
parasitics and the 8 ps of hold uncertainty, judges the sum on every
path against 0 ps.

The extraction term stays small only if the flow reads hold no better
than sign-off. The top's route and ECO stages therefore extract their
routes as sign-off does, with OpenROAD from a DEF, the kit's rules and
the kit's cut resistances, and read the same clock arrivals and slacks
as sign-off's extraction of the same layout. The router's own extraction
cuts wires into pieces of about 50 ohm and spreads their coupling along
them, while sign-off's keeps each straight run as one resistor with its
coupling at the far end. On the top's long M6 and M7 clock wires the
router's extraction read the clock 17.6 ps early on average and hold
1.2 ps better than sign-off (run record Ruston-SLC flow and sign-off
extraction). The partition keeps the router's extraction, since its
clock wires are short and its clock arrivals agree with sign-off's
within 2.2 ps. There the router's extraction read hold up to 1.2 ps
better than sign-off, on the input scan_in[2] of release 2.2's layout
(run record Ruston-SLC release 2.3, section 1).

In release 1.2 sign-off reads hold at FF of +10.7 ps at the top and
+10.9 ps in the partition, in both modes. Flat timing reads +2.8 ps on
the input eq_data[73], because it counts that port's budget from the
partition register nearest the mean of all registers, whose clock
arrives about 45 ps before the top's capturing register at FF with the
derates, while the top's run counts it from a register of its own. The
step to flat timing on the top's input ports thus took 7.9 ps of the
10 ps margin. The flat figure is positive and passes, but the top is not
repaired against flat timing, so nothing keeps that step within the
margin in a later layout.

8. Power
========

8.1 Grids
---------

Each level has its own grid, and the top joins the partitions' supply
pins from above. The grids are given below.

=========  ======  ===========  ==============================================
Level      Layer   Direction    Use
=========  ======  ===========  ==============================================
Partition  M1, M2  horizontal   rails on every standard-cell row
Partition  M5      vertical     straps over the whole partition, joined to
                                the macros' M4 supply bars where they cross
Partition  M6      horizontal   straps, which are the partition's supply pins
Top        M1, M2  horizontal   rails in the margins, channels and strips
Top        M5      vertical     straps over the top's own logic, joined to
                                M8 by via stacks (no M6 straps, to keep the
                                horizontal tracks for the buses), and one
                                more pair in each margin 1.5 um from the
                                partitions (section 8.5)
Top        M7      vertical     straps, with via stacks down to the
                                partitions' M6 straps
Top        M8      horizontal   mesh at a 5.4 um pitch, fed from M9
Top        M9      vertical     mesh at a 10 um pitch counted from the die's
                                centre, fed from the bumps (section 8.4)
=========  ======  ===========  ==============================================

Strap pitches are set in the power-grid script of each level and are
checked by the static IR analysis against the budgets below. The M7
straps leave most M7 tracks over a partition to the top's signals
(section 6.6). The M9 pitch follows the bumps and not the partitions,
whose M7 straps keep a 10.8 um pitch from each partition's edge. The two
columns stand 265.632 um apart, which is no multiple of 10.8 um, so no
single M9 phase could meet the M7 straps of both columns alike.

8.2 IR drop
-----------

Static IR drop is limited to 2% of the supply on each rail. The drops of
the two levels add, so the limit is shared out between them as given
below.

=========  =====  ==================
Level      Share  At 0.70 V
=========  =====  ==================
Partition  0.5%   3.5 mV
Top        1.5%   10.5 mV
Total      2.0%   14.0 mV
=========  =====  ==================

The partition gets the smaller share, because it is fed from above over
its whole area and no point of it is far from an M6 strap. The top
carries the current of all eight partitions from the bumps.

The drop is analysed at the typical corner (TT, 0.70 V) with the
activity of the workload run, because the sign-off configuration's power
check, whose powers the IR check takes, runs at TT, and the fakeram
model has a typical corner only. At the slow corner's 0.63 V a macro's
fixed 3 mW draws 11% more current, and a drop in percent of the lower
supply grows by (0.70/0.63) squared, 1.235 times, if all power is taken
as fixed. Scaled so, release 1.2's figures become about 0.34% in the
partition (0.272% in section 8.6) and 1.28% at the top (1.04% in
section 8.5), 1.62% in total, within the shares. These are estimates by
scaling, not analyses at 0.63 V.

8.3 Macro power
---------------

Each enabled macro is taken at 3 mW, and an idle macro, whose clock is
gated off, at the fakeram model's leakage of 128.9 uW. The sequencer
enables at most one gain macro and one history macro of its twelve in any
cycle (section 3.4), so a partition's macros draw at most 6 mW enabled
and 1.29 mW idle, 7.29 mW in all. The fakeram model has no real power
data, so every macro figure here is an estimate.

The sign-off's ir check takes one figure for every instance of a macro
cell, so its configuration adds 0.5 mW to every macro instance, 48 mW
for the block, on top of the model's own power. That check therefore
never puts the 3 mW of an enabled macro on one macro. The pair analysis
of section 8.6 does, with the ten idle macros at the model's leakage,
and it is the analysis that shows the grid within its shares at 3 mW on
each enabled macro. The partition's power in the two analyses is given
below, from the power table of the partition's sign-off run in the clean
build of release 1.2.

================================  ============  =============
Part                              Sign-off      Pair analysis
================================  ============  =============
Cells at the workload's activity  2.595 mW      2.595 mW
Twelve macros, model's own power  2.060 mW      ..
0.5 mW added to every macro       6.000 mW      ..
Enabled pair at 3 mW each         ..            6.000 mW
Ten idle macros at 128.9 uW       ..            1.289 mW
Total                             10.66 mW      9.88 mW
================================  ============  =============

At one tone every four cycles the macro edges of a line fall on two
cycles of each tone slot, as given below for tone k. The history macros
take their edges on sync tones only. Table accesses take edges that no
tone holds.

===========  ==============================  ================================
Edge         Gain macro                      History macro
===========  ==============================  ================================
P1 of k      read, bank t[2:0] of tone k     write, bank t[1:0] of tone k - 2
P10 of k     write, bank t[2:0] of tone k    read, bank t[1:0] of tone k + 1
===========  ==============================  ================================

Tone order is free within a line, and the row spacing of the interface
(section 2.1) ties only tones that agree in t[10:0]. Any gain macro can
therefore meet any history macro on one edge, which gives 32 pairs. Tones
in ascending order move the gain macro at every slot, so no gain macro
takes more than two edges in eight slots. An order that repeats t[2:0]
(tones 0, 8, 16 and on) is admitted and holds gain macro g and history
macro g[1:0] on both edges of every slot, half of all cycles. A symbol
carries 512 tones of each gain bank, so on a sync symbol one pair can stay
enabled for 512 slots, 2,048 cycles or 2.05 us, and nothing in the
partition ends it sooner. This is far longer than the grid's own time
constants, so the pair's power is taken as static. A gain macro and a
history macro of another t[1:0] share at most two edges in three slots
(an order such as g, h, h, g, h, h), a third as often as a held pair. The
analysis of section 8.6 takes every one of the 32 pairs at 3 mW and so
bounds them all.

The pair whose own supply pins drop most is gain macro 0 with history
macro 2. A macro's M4 supply bars are 16.62 um long and the partition's M5
straps of each net stand 5.4 um apart, so three or four straps of a net
cross a macro, and a strap that only grazes the bars' ends takes no cut.
Gain macro 0 (at x = 0.54 um, the partition's west edge) has three
VDD straps, at 1.032, 6.432 and 11.832 um, which leave the east 5.4 um of
each bar fed from one end. History macro 2 (at x = 216.74 um) has a VSS
strap at 216.84 um that overlaps its bars by 52 nm and takes no cut, so
the west 5.45 um of each bar is fed from one end. Macros that four
straps of a net reach with cuts (gain macro 1 on both nets, gain macro 0
on VSS, history macros 2 and 3 on VDD) drop about 0.10% on that net at 3
mW, and the others 0.14 to 0.19% (section 8.6).

8.4 Supply sources
------------------

The top is fed from flip-chip bumps over its area. The plan assumes VDD
and VSS bumps each on a 50 um grid, the two rails offset by 25 um in both
directions, with 16 um pads and the pattern centred on the outline. The
IR analysis takes each bump as source points on the M9 straps of its own
net under its pad, instead of feeding the grid along every top strap,
which would hide most of the top's drop. The M9 pitch of 10 um, a fifth
of the bump pitch, counted from the die's centre puts two straps of its
own net under every pad, 5 um either side of the pad's centre, whatever
the outline. The source points of the top's sign-off configuration are
generated from this pattern by scripts/bump_sources.py, which places the
straps by the same rule as the power-grid script.

8.5 IR estimate
---------------

The drop at a cell in the top's margins is the drop from the bumps down
to the nearest M5 strap plus the drop along the rails from that strap to
the cell. The west and east margins therefore each get an M5 pair about
1.5 um from the partitions' edge, so that no rail runs more than about
1.5 um from a strap to the cells along that edge.

The estimate below was made before the run that added the margin pairs,
from the voltages of the top's previous layout on the specified bump
pattern. There the bumps, M9, M8 and the stacks took 0.5 to 0.7% down to
the margin's outer M5 pair, and up to 1.2% more came along 9 um of rail.
With the new pairs the rail part was taken as about 0.1%. The measured
figures come from the ir check of the top's whole sign-off run in the
clean build of release 1.0 (run records, sign-off summary), worst of VDD
and VSS.

======================  ======  ===========  ========
Place                   Before  Estimate     Measured
======================  ======  ===========  ========
Margins                 1.79%   about 0.8%   0.63%
Partition supply pins   1.05%   1.05%        1.05%
Top, worst              1.79%   about 1.05%  1.05%
======================  ======  ===========  ========

The outline of section 6.4 narrowed the margins to 5.94 and 8.64 um, and
the bump pattern was generated anew for it (55 VDD and 60 VSS bumps).
Each margin keeps its pair 1.5 um from the partitions beside a pair of the
regular pitch (west at 3.74 and 4.21 um, east at 528.83 and 532.94 um),
so no margin rail runs more than 3.2 um from a strap.

On that outline the partitions' supply pins first dropped 1.19% against
1.05% before, while the pads stood within 2.5 um of where they stood
relative to the partitions and each partition drew the same 10.66 mW.
The M9 straps had kept a 10.8 um pitch from the die's corner while the
partitions moved 6.06 um west. Laid at the old phase to the partitions,
the pins dropped 1.09%, so the strap positions were the cause. The rest
lies on VDD, whose pads then covered 75 straps of their net against 80
before. The 10 um pitch of section 8.4 puts two straps under every pad,
and the pins then drop 1.04%. The figures below are the worst of VDD and
VSS from sign-off's ir check of the top, run with each partition's own
power of 10.66 mW (section 8.3), on the layout runs top_route_m9_corner
and top_route_m9_pads (run record Ruston-SLC top-level static IR drop,
section 5). The check runs OpenROAD's solver, which draws a partition's
current into its supply pins at the nodes nearest its centre (section
8.6). Every figure rests on the macro power of section 8.3 and is
therefore an estimate.

=============================  ===========  ==============  ==============
Place                          Release 1.0  M9 at 10.8 um   M9 at 10 um
=============================  ===========  ==============  ==============
Margins, worst                 0.63%        0.73%           0.73%
Row channels and south strip   ..           0.74%           0.74%
Column channel                 0.87%        0.30%           0.30%
North strip                    0.85%        0.70%           0.68%
Partition supply pins          1.05%        1.19%           1.04%
=============================  ===========  ==============  ==============

Release 1.0's record gave no figure for the row channels alone. The
top's whole sign-off run in the clean build of release 1.2 reads the same
1.04% at the partitions' supply pins (VSS, at u_line3), the top's worst
place in this analysis, and that figure signs off the top's drop against
its 1.5% share. With the partition's 0.208% from its own sign-off run in
the same build the total is 1.25%, and with the 0.272% of the pair
analysis in the partition (section 8.6) it is 1.31%, both within the 2%.

8.6 Decoupling cells
--------------------

Every gap of four sites or more in the rows of both levels holds a decap
cell of the kit (DECAPx10 down to DECAPx1), and the narrower gaps hold
fill cells. Each gap takes the threshold voltage of a neighbour. The
cells are placed after detailed routing in place of fill, because they
carry only the rails and their first metal keeps clear of the routed
nets, so the routed nets and the partition's timing views stay as they
are. The gaps beside the clock buffers and gates and along the macros
are thereby filled wherever they are four sites wide. The kit's Liberty
has no decap cell, so the capacitance and leakage come from the cells'
transistors simulated at TT, 0.70 V and 25 C (run record Ruston-SLC
decoupling cells), and the sign-off power leaves them out. The cells of
each level in release 1.2, as ``make decap-figures`` counts them, are
given below.

============  ============  ===========  ===========  =================
Level         Decap cells   Capacitance  Leakage, TT  Fill left
============  ============  ===========  ===========  =================
Partition     10,219        15.36 pF     0.08 uW      13,183 (282 um2)
Top           71,660        257.9 pF     1.09 uW      8,563 (180 um2)
Block         153,412       381 pF       1.73 uW      ..
============  ============  ===========  ===========  =================

The top's figures differ slightly from those of the decap record
(71,736 cells, 258.2 pF), whose layout had release 1.1's clock tree.

Only the dynamic drop gains from these cells, and it is not analysed.

The enabled pair of section 8.3 is analysed by a project script (section
10.5) on the routed layouts, with the cell powers of the sign-off's power
check at the workload's activity, the layer resistances and bump feed
points of the sign-off's ir check, and the router's power-grid solver. The
pair takes 3 mW each and the other ten macros 128.9 uW each, so a
partition draws 9.88 mW against the 10.66 mW of the sign-off
configuration (section 8.3). This analysis, not sign-off's, is the one
that puts 3 mW on each enabled macro. The partition alone is fed along
its M6 supply pins. At the
top each partition draws its whole power through its supply pins. In the
flat analysis every partition's grid and cells are copied into the top, so
that each pair's current passes through the partition's own straps and
the top's stacks above it. Every partition holds the pair of gain macro 0
and history macro 2. The figures below come from the script in the
router's solver (make own-ir-pair), on the layouts of the clean build of
release 1.1 (commit 1e77c2c) and on those of release 1.2, worst of VDD
and VSS. The column of all macros puts 3 mW on all 96
macros, and was run on release 1.1 only.

=============================  ======  ===========  ===============  ===========
Analysis                       Share   Pair, 1.1    All macros, 1.1  Pair, 1.2
=============================  ======  ===========  ===============  ===========
Partition alone                0.5%    0.272%       0.272%           0.272%
Partition, at the pair's pins  ..      0.187%       0.187%           0.187%
Top, partitions as blocks      1.5%    0.974%       1.221%           0.682%
Sum of the two levels          2.0%    1.246%       1.493%           0.954%
Top flat                       2.0%    0.993%       1.180%           0.798%
Top flat, at the pairs' pins   ..      0.666%       1.001%           0.565%
=============================  ======  ===========  ===============  ===========

The pair does not move the partition's worst point, which stays at the
clock root buffer in the band (113.2, 52.1 um) for all 32 pairs. In
release 1.1 the worst point of the top, with the partitions as blocks and
flat, was the clock buffer clkbuf_7_4__f_clk_core in the east margin
(526.3, 198.2 um). Release 1.2, with M9 at the 10 um pitch of section 8.4
and the new clock tree, reads the top 0.29 point lower with the
partitions as blocks (0.974 to 0.682%) and 0.195 point lower flat (0.993
to 0.798%). Its worst points
are clock leaf buffers at the margins' outer edges,
clkbuf_leaf_13_clk_core in the east margin (531.7, 227.3 um) with the
partitions as blocks and clkbuf_leaf_6_clk_core in the west margin (2.4,
172.5 um) flat. Every share holds with 0.22 point or more to spare, so the
partition's grid is left as it is. Even 3 mW on all 96 macros, 316 mW in
all, stayed within the shares on release 1.1, well under the 1.6 to 3.3%
that the plan estimated (Ruston-SLC design review, finding R8), because
the bumps stand over the partitions on a 50 um pitch. In this analysis
the drop from the bumps to a partition's pins is small beside the drop
along the margins' rails. Sign-off's analysis, which loads each partition
at its centre, puts the top's worst point at the partitions' supply pins
instead (section 8.5), and its figure is the one that signs off the top.

OpenROAD's solver, which the sign-off's ir check uses, read the pair's
case on release 1.1's layouts as 0.204% in the partition alone, 1.096% at
the top with the partitions as blocks and 0.846% flat, and 0.176% and
0.698% at the pairs' pins. It draws a partition's whole current into the
M6 supply pins at the nodes nearest the partition's centre, so its figure
with the partitions as blocks is that of a point load at each centre. The
flat analysis, which draws each cell's current where the cell stands,
reads 0.25 point less.

9. Budgets
==========

9.1 Budget table
----------------

The budgets below apply at both levels unless a level is named. Each is
derived in section 9.2. The sign-off command measures most of them, and
the project's own scripts measure the rest (section 10.5). The budgets
of the 1.1 GHz grade that differ from these are given in section 12.1.

======================================  ===============================================
Budget                                  Figure
======================================  ===============================================
Setup at SS, 5% OCV, 30 ps uncertainty  1.0 ns on clk_core, 2.0 ns on clk_cfg
Hold at FF, 5% OCV, 8 ps uncertainty    0 ps or more
Hold margin                             10 ps in a partition and 10 ps at the top,
                                        against the partitions' routed views
Port budgets outside the block          eq\_ 400 ps, dec\_ and rpt\_ 550 ps, axi\_
                                        900 ps, each way
Static IR drop                          0.5% in a partition, 1.5% at the top, 2.0% in
                                        total
Macro power for IR                      3 mW for each enabled macro, at most two of
                                        twelve enabled, so 0.5 mW on every instance
SLVT share                              35% of cells at most, at each level
Partition starting utilization          56% logic-area utilization, no region above
                                        65%
Channel width                           10 um at most
Correction loop                         tone k's update reaches tone k + 2 within 8
                                        cycles
Gain write-back                         14 cycles at most from the equalizer accept
Tone rate                               one tone every four cycles on every line at
                                        once
======================================  ===============================================

9.2 Derivations
---------------

Setup. The targets are 1.0 GHz and 500 MHz at SS, 0.63 V and 100 C. With
30 ps of uncertainty and a 5% late derate, a register-to-register path
has about (1,000 - 30) / 1.05 = 924 ps of nominal delay on clk_core,
clock-to-output and setup included. The fakeram view is typical only and
takes a 10% derate, so a macro's 218 ps clock-to-output counts as 240 ps.
That leaves about 700 ps for the bank and half select and its wires
before the register that takes the selected row. The figure is an
estimate, since the macro view is an abstract.

Hold. Hold is met at FF with 8 ps of uncertainty and a 5% early derate.
The 10 ps margin at each level is derived in section 7.4.

Ports. Each port budget is the time used outside the block, counted from
the mean clock arrival at the port registers. The time left inside is the
period less the budget and the setup uncertainty. That is 570 ps for the
eq\_ ports, 420 ps for the dec\_ and rpt\_ ports and 1,070 ps for the axi\_
ports, which is enough for one register next to each pin and the wire to
the pin.

IR drop and macro power. The shares and the macro figure are derived in
sections 8.2 and 8.3.

SLVT share. The limit is the target's. Flops and clock buffers are kept
out of SLVT, so the share is spent on the logic cells of the slowest
paths.

Utilization and channels. The starting utilization is derived in section
6.2. Channels of 10 um carry the east-west buses at 17% of their tracks
or less (section 6.6).

Correction loop. At one tone every four cycles, tone k's decision is
registered at its P7 and its correction update is applied at the end of
its P9. Tone k + 2 starts eight cycles after tone k and takes c in its
P5, which is tone k's cycle 13. The update therefore reaches tone k + 2
six cycles after tone k's decision, within the bound of 8, and four
cycles after it was applied. It may be applied as late as the end of
P12, the cycle before that read, which leaves three spare cycles for
stages added to the Dc path. The latency testbench measures this for
each tone (section 10.3). The bound holds only at full rate. At a wider
spacing the update is held until tone k + 1 has read c (section
3.3), and the loop then waits for the tones.

Gain write-back. A beat accepted in cycle A is dispatched by the ingress
in cycle A + 1 and delivered to its partition in A + 2, so P0 is A + 3
when the buffer and the partition are idle. The gain row is written at
P10, which is A + 13. The sequencer's one-cycle delay for a start five
or nine cycles after an earlier one (section 3.4) makes it A + 14, so
that case meets the bound of 14 with no cycle to spare. No start is
delayed twice by these terms.

Tone rate. A G.fast 212a line carries 4,096 tones at 48,000 symbols per
second, which is 197 M tones/s. One tone every four cycles at 1.0 GHz is
250 M tones/s. Eight lines at that rate make two tones a cycle, which is
exactly one equalizer beat and one decision beat a cycle. A line's
reports reach at most one sample every four cycles, or one full report
beat in sixteen, and it owns one beat in eight, which is twice its peak.
The sustained rate is measured by the workload run as
tone_interval_millicycles, which must be 4,000 or less.

10. Verification
================

10.1 Reference model
--------------------

The reference model is a SystemVerilog package of the testbench, bit-exact
at the transaction level. One object for each line holds both tables with
a mask of the bytes that are defined, the line registers, CORR with its
held update, and the counters. Tones are processed with the arithmetic of
the interface document and in the order of its section 6.6, so the model
gives the same results at any tone spacing. A top object decodes the
register map, byte strobes and SLVERR cases included.

10.2 Top-level testbench
------------------------

The top-level testbench is self-checking and is written from the
interface document and this specification, independently of the RTL. It
drives the ports only, compares every decision, report sample, response
and read value with the model, and tests the partitions where they
stand. Its runs are given below. Together they take less than 40 seconds.

==================  ============================================  ===========
Run                 Stimulus and check                            Findings
==================  ============================================  ===========
workload            all eight lines at one tone every four        ..
                    cycles, sync symbols among data symbols,
                    prints tone_interval_millicycles (4,000 or
                    less) and gives the activity for power
tables              every word of both tables of every line       ..
                    written and read back through the map with
                    random strobes, every line and global
                    register, unmapped addresses answered with
                    SLVERR
backpressure        full rate with dec_ready and rpt_ready low    R3
                    at random for 1 to 40 cycles, every
                    decision and sample counted by line and tone
hazards             same-bank tones started 9 cycles apart, and   R2
                    4 then 5, table accesses on rows in flight
row_wait            row pairs two tones apart, and one line with  L12
                    row pairs back to back, nothing lost
arrival             the regular pairing, a new order of the       L12
                    eight lines in every group of four beats,
                    and row pairs three tones apart, each line
                    at one tone every four cycles
ingress             one line filled by backpressure, then beats   R4, L4
                    with both slots on that line, same-line
                    beats at full rate keep one tone every four
                    cycles on that line
loadings            loadings 0 to 15, saturation, and data        L1
                    tones with loading 0 among sync symbols
sync                sync tones spaced 1, 2, 3, 4 and 7, and a     R5
                    repeated index, on every line
correction          line 0 stopped after tone k with an update    R7, L5
                    held, CORR written, traffic resumed, c in
                    all four quadrants
resets              each reset alone and both, at the minimum     R1, L2, L3,
                    length, in mid-traffic, in each cycle of a    L6
                    transfer between the clocks and in both
                    phases of clk_cfg, from a random start
                    state, an access in the first cycle after
                    each reset ends
pilot               STEP[16] read back with every byte strobe     L49
                    from its reset value, lines with po fixed
                    on and off, po switched on some lines at
                    symbol edges in traffic, a STEP write swept
                    from 8 cycles before to 16 cycles after a
                    burst of three data tones in flight, a
                    STEP write waiting when each reset ends
==================  ============================================  ===========

In every run, once checking has begun, the bench records each fall of
either reset port. At each rising edge of clk_core from 0.6 ns after a
fall of rst_core_n, and of clk_cfg from 0.7 ns after a fall of
rst_cfg_n, while the port is still low, every valid and ready of that
domain must be 0 (section 5.2), or the run fails.

The pilot run checks pilot-only tracking (section 11). While a STEP
write is open on a line, the bench keeps one copy of the line's model
for each tone at which the new value could first be taken, drops every
copy that a decision or report contradicts, and keeps the one order that
explains every gain word, CORR and ESAT read after the line drains. A
tone that took different values of po for its two updates, a switch out
of stream order, and a tone after the write's response that kept the old
value fit no order and fail the run. The in-flight STEP writes keep sg
and sc unchanged, so the rule that each of them follows the bounds on
its own is not exercised. The sign-off configurations of the top leave
out the second seed of the resets run, since the bench allows twelve
runs, and those of the partition run it in place of the row_wait run.

10.3 Latency testbench
----------------------

Neither fixed latency is visible at the ports, because results never
depend on timing and outputs wait for their merge slot (Ruston-SLC design
review, finding R11). A latency testbench of the project's own runs the
workload and watches each partition's gain macro write strobes, stage
valids and CORR register. It prints the figures below as FIGURE lines,
each the worst over every line.

=============================  =====================================  =======  ========
Figure                         Cycles from                            Planned  Bound
=============================  =====================================  =======  ========
gain_writeback_cycles          an equalizer accept to the write of    13       14 at
                               that tone's gain row                            most
correction_apply_cycles        tone k's decision (P7) to the write    2        5 at
                               of its update into CORR                         most
correction_read_cycles         tone k's decision to tone k + 2's      6        8 at
                               read of c                                       most
correction_read_margin_cycles  the write of tone k's update to tone   4        1 at
                               k + 2's read of c                               least
correction_loop_cycles         a write of CORR to the line's next     4        8 at
                               read of c                                       most
=============================  =====================================  =======  ========

correction_apply_cycles, correction_read_cycles and
correction_read_margin_cycles follow tagged tones. A tag follows one
tone from its read of c (P5) through its decision (P7) to the write of
CORR that carries its update, and the write is found by the update's
value, not by its position. The figures are taken over tones followed by
two more at full rate, and at any spacing a tone's update must be
written before the tone two ahead reads c. The bound of 5 is the end of
P12 (section 9.2).

correction_loop_cycles is the older figure. It pairs a write of CORR
with the next read of c on the line, and so reads 4 both when the
update lands in time and when it lands four cycles late and misses tone
k + 2 (Ruston-SLC design review, finding G1). It is still printed and
held to 8 cycles.

The tagged figures have a failing case. tests/cases/correction_late.sed
carries Dc through four more registers in a copy of gain_update, so
tone k's update is written at the end of its P13, in the cycle in which
tone k + 2 reads c. The latency check runs the testbench on that copy
and must see it fail on correction_apply_cycles (6) and
correction_read_margin_cycles (0). A change that delays the write of c
by four cycles also makes the top-level testbench fail its bit-exact
check.

10.4 Assertions
---------------

Beside each sram_256x64 wrapper instance an assertion checks that its
macro gets at most one operation in a cycle. The gain and history tables
assert that at most one of their macros is enabled in any cycle, which
also bounds the macro power of section 8.3. Every assertion is clocked by
clk_core and starts at the partition's first reset. A check clocked by the
gated macro clock, inside the wrapper, fired at time 0 of gate-level runs
from a random start state, so the checks sit in the tables.

10.5 Project scripts
--------------------

The checks that the sign-off command does not make are covered by the
project's own scripts, given below. A script that cannot run fails.

=========================  ==================================================
Script                     Check
=========================  ==================================================
Scan shift                 a pattern shifted through every chain of both
                           levels on the routed netlist and compared at
                           scan_out
Four-state reset           a short simulation in four states in which no
                           control output is unknown after reset
Flat timing                setup at SS against 0 ps and hold at FF against
                           the 10 ps margin across the hierarchy, with
                           each copy's parasitics, and the ready paths
                           (section 12.4) reported as a group. It fails
                           with 1.5 ns of setup uncertainty and with
                           23 ps of hold uncertainty.
Partition port groups      each group of partition ports timed flat and on
                           the partition views, setup at SS and hold at FF,
                           within 2 ps or 1% unless explained
Floorplan                  logic-area utilization at the start (56% within
                           half a row of core height), and on the placed
                           partition with the density of each region, the
                           routed figures reported beside them (section
                           6.2), channel width, keep-outs, pin sides,
                           macro orientation, chains and routing layers
Top global route           overflow at both ends of each channel, with
                           partition abstracts
SLVT share                 35% of cells at most, at each level
Macro shape                no fakeram_256x128 in the built design
Latencies                  the figures of section 10.3 against their
                           bounds. It fails on a log with a write-back of
                           15 cycles, and on the copy of
                           tests/cases/correction_late.sed on the tagged
                           figures.
Boundary clock arrivals    the clock arrival at the launching and the
                           capturing register of every path across a
                           partition boundary, flat at SS and FF, by
                           class, scan links in shift mode, against 10 ps
                           on the class mean and 30 ps on every
                           launching and capturing pair (section 7.2).
                           It fails at both corners with u_line3's tree
                           slowed by about 70 ps.
Enabled macro pair IR      static IR with one gain and one history macro
                           at 3 mW (3.3 mW at 1.1 GHz) in every partition
                           (section 8.6), the partition alone against
                           0.5%, the top against 1.5%, the sum and the
                           flat top against 2.0%.
                           It fails with 12 mW on every macro.
Spare census               the spare cells of each routed level against
                           the recipe and the sites: masters and counts,
                           fixed places within the radius of their site,
                           gate inputs on their cluster's tie cells,
                           outputs open, flop clocks on their domain's
                           tree and flops on a chain, and in the
                           partition the 36 um bound from every band and
                           column register to a spare flop (section 13).
                           It fails on the partition with the output of
                           spare_s3a_nand0 on tone_valid, and with
                           cluster c2 taken out.
Base layers                two layouts of one level, for a metal-only
                           ECO: every component added, removed, moved,
                           flipped or remastered, and every difference in
                           the GDS layers below M1 (section 13.8). It
                           fails on the partition with one INVx1 moved a
                           site east, and with one resized to INVx2.
Decap figures              the decap cells of each level with their
                           capacitance and leakage simulated from the kit's
                           netlist, and the fill left (section 8.6). This
                           is a record, not a check, so it has no failing
                           case. It stops when the kit's netlist lacks a
                           decap cell or the simulator gives no figure.
=========================  ==================================================

The scripts that read sign-off runs or constraints run once for each
grade. With GRADE=1100, make reads the 1.1 GHz grade's sign-off runs and
constraints and writes its results apart from those of the 1.0 GHz
grade.

10.6 Sign-off
-------------

The sign-off command is configured for slc_line and ruston_slc at each
grade (section 12.2). It runs
the testbench on the RTL and on the netlists, coverage (90% of lines and
branches) and mutants (26 of 30 over all modules and 14 of 20 in control
logic), equivalence, clock-domain crossings, setup and hold in func and
shift at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets, slew, capacitance and fanout, placement, routing, antennas,
the power grid, static IR drop, DRC and LVS. The partition is tested
where it stands, by the top-level testbench.

Figures that rest on the fakeram model are estimates, because the model
is an abstract view with a typical corner only. This covers the macro
timing, the macro power and the IR drop near the macros.

10.7 RTL freeze
---------------

The RTL of both levels is frozen at commit 45a3c88, the last change to
the RTL after the first full pass of both levels through routing and
sign-off. From then on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with that reason in the runs.

Two changes followed the freeze, both for the top's failing gate-level
check, which simulates the partitions as RTL from random and all-ones
start states. The partition's assertions now start only after the
partition's first reset (commit b705121), and the one-operation check of
each macro moved from the wrapper's gated clock to clk_core beside the
wrapper instance (section 10.4). Neither change adds logic to the
netlists.

A third change, commit e7ad577, adds logic. The arrival run of the
top-level testbench failed at every seed, because under line orders that
meet the arrival rules of the interface document (section 2.1) a line
with tones waiting settled at one tone every five cycles (5,000 to 5,008
millicycles). The sequencer now makes no start five cycles after the
previous one (section 3.4). With it every run of the testbench passes at
seeds 1 to 12, and both latencies are unchanged (13 and 4 cycles). The
change adds one term to line_seq's start condition. The clean build of
commit d62be03 carries it, and both levels were synthesized, laid out and
signed off with it.

For release 2.0 the RTL of both levels is frozen as it stands at commit
6d80b09. The one change since release 1.2's freeze is pilot-only
tracking (section 11), a register with its read-back and one term of the
update flag in line_seq, which release 1.3 had added by an ECO and which
commit 6d80b09 folds into the sources. The 1.1 GHz grade changes no RTL
(section 12.4).

For release 2.2 the RTL is frozen at commit 5935e68. Its three changes
since release 2.0 each mend a fault that a failing test showed: the port
gates of section 5.2, the partial CORR write in the cycle of an update
(interface document, section 6.6) and the report merge's ready at three
samples (section 4.2). Section 14 gives them.

11. Pilot-only tracking
=======================

Pilot-only tracking is a mode of each line in which only the tones of
sync symbols adapt the line's gains and correction. It is part of the
RTL of both levels, of the reference model and of the top-level
testbench.

11.1 Function
-------------

Chip integration needs a per-line switch under which only the tones of
sync symbols adapt the line. The switch is bit [16] of the line's STEP
register (po, reset 0). With po at 1 a tone of a data symbol is handled
like a data tone with a loading of 0: its gain is written back unchanged
and its correction update is zero. po changes nothing else, so later
decisions and reports depend on it only through the gains and the
correction, and with po at 0 the block behaves exactly as release 1.2.
The step shifts sg and sc cannot give this, because they apply to sync
and data tones alike. The fields and rules stand in the interface
document (sections 5.2, 6.5 and 7).

11.2 Logic
----------

The logic is confined to line_seq, in three places.

* A register pilot_only (the field po) joins the line registers. It is
  cleared by rst_n and is written from bit 16 of a STEP write when byte
  strobe 2 is set.
* The update flag of a tone, formed at P7 from the sync flag and the
  loading, is sync or (loading not 0 and not po).
* A read of STEP returns po at bit 16.

po is sampled once a tone, in the cycle that the tone spends in P7, so a
tone takes one value of po for both of its updates, and tones take a new
value in stream order. A STEP write takes effect in the cycle of the
access chart's register state, before the partition's reply and the
write's response, so every tone started after the response takes the
new value. This gives the bounds of interface section 7. The reference
model applies the same rule.

11.3 Verification
-----------------

The pilot run of the top-level testbench (section 10.2) checks the mode
against the reference model, and the testbench of all four sign-off
configurations includes it. The run must also fail on a copy of line_seq
that stores STEP[16] and reads it back but leaves it out of the update
flag (tests/cases/pilot_ungated.sed). The script
tests/top/run_pilot_case.sh builds the testbench on the RTL and on that
copy, and passes only when the run passes on the RTL and fails on the
copy. The copy fails with 1,331 errors, the first a decision mismatch on
line 1 at cycle 8772. CI runs the script.

11.4 Release 1.3
----------------

Release 1.3 added pilot-only tracking by an ECO on release 1.2's routed
partition, with the RTL and testbench changes kept as patches beside the
frozen sources. Its record is the run record Ruston-SLC pilot-only
tracking ECO. Release 2.0 carries the change in the sources, so the
netlist and the layout of both levels are built with it.

12. The 1.1 GHz grade
=====================

A second grade of the same die runs clk_core at 1.1 GHz. Both grades
come from one RTL, one netlist and one layout of each level. The layout
is built to the 1.1 GHz grade's constraints and signed off at both
grades. The 1.0 GHz grade keeps every target and budget of sections 2
to 9, and the die keeps the outline of release 1.3 (slc_line 255.744 x
55.62 um, ruston_slc 536.004 x 267.84 um). The fixed latencies and the
tone rate are budgets in cycles and stay the same, and so do the layers,
the IR shares, the SLVT share, the hold margin and the starting
utilization.

12.1 Clocks and budgets
-----------------------

At both grades clk_cfg comes from the same source as clk_core, divided
by two with rising edges aligned. The register crossing therefore stays
timed as synchronous paths (section 4.3), and the AXI4-Lite slave runs
at 550 MHz in the faster grade. The clocks are given below. The
constraints and the design files give the 1.1 GHz periods as 0.909 and
1.818 ns exactly.

=========  =====  ============  ============  =========================
Clock      Mode   1.0 GHz       1.1 GHz       Uncertainty, setup / hold
                  grade         grade
=========  =====  ============  ============  =========================
clk_core   func   1.000 ns      0.909 ns      30 / 8 ps
clk_cfg    func   2.000 ns      1.818 ns      30 / 8 ps
both       shift  10.0 ns       10.0 ns       30 / 8 ps
=========  =====  ============  ============  =========================

Each port budget of the top is a share of its clock's period, the time
used outside the block on each way. At 1.0 GHz the shares give the
figures of section 9.1, so that grade's constraints time as released.
The 1.1 GHz grade's locked limits hold the same shares. The top's
budgets in the functional mode are given below.

===============================  ========  =====  ========  ==========
Ports                            Clock     Share  1.0 GHz   1.1 GHz
===============================  ========  =====  ========  ==========
eq\_                             clk_core  40%    400 ps    363.6 ps
dec\_, rpt\_                     clk_core  55%    550 ps    499.95 ps
axi\_                            clk_cfg   45%    900 ps    818.1 ps
scan_in[7:0], scan_out[7:0]      clk_core  50%    500 ps    454.5 ps
scan_in[8], scan_out[8]          clk_cfg   50%    1,000 ps  909.0 ps
===============================  ========  =====  ========  ==========

The partition's budgets are not locked. Their shares are the released
budgets of the 1.0 GHz grade divided by its 1.0 ns period, so that grade
times exactly as released. They are given below. In the shift mode every
port of either level has 2,000 ps, a fifth of the 10 ns shift period, at
both grades. The partition's shift constraints serve both grades,
because neither the shift clock nor any bound in them depends on the
functional period. The top's shift constraints bound the reset inputs
by the functional periods, so they have a copy for each grade.

==========================================  ====  =====  ========  ==========
Ports                                       Dir   Share  1.0 GHz   1.1 GHz
==========================================  ====  =====  ========  ==========
rst_n                                       in    30%    300 ps    272.7 ps
tone_valid, tone_data                       in    50%    500 ps    454.5 ps
tone_credit                                 out   50%    500 ps    454.5 ps
dec_ready, rpt_ready                        in    50%    500 ps    454.5 ps
dec_valid, dec_word, rpt_valid, rpt_sample  out   55%    550 ps    499.95 ps
acc\_ inputs, acc_done, acc_rdata           both  60%    600 ps    545.4 ps
held_update, busy                           out   50%    500 ps    454.5 ps
scan_in, scan_out, func mode                both  50%    500 ps    454.5 ps
==========================================  ====  =====  ========  ==========

The func and shift constraints of both levels and both grades set a
data slew limit of 150 ps (set_max_transition) and a clock-path limit of
60 ps (set_max_transition -clock_path), which hold at every corner. The
1.1 GHz grade's locked limits require the 150 ps. The one layout is
signed off at both grades, so the 1.0 GHz constraints set it too. The
clock trees are built to meet 60 ps at SS with a few ps in hand, since
release 1.2's partition tree read 60.8 ps at SS on sign-off's
extraction against 58.1 ps on the router's (section 7.1).

The top's eco stage repairs slew and load on the extracted routes with
10% in hand, but its own route moves cells and detours nets in the
crowded margins. It therefore extracts the final routes, repairs any net
still over a limit, pads hold again without sizing a cell down, and
routes the changed nets again, for up to two rounds, and stops if a pin
is still over its limit.

Macro power scales with frequency, so each enabled macro is taken at
3.3 mW for IR at 1.1 GHz. At most two of twelve are enabled (section
8.3), so the partition's 1.1 GHz configuration puts 0.55 mW on every
macro instance, against 0.5 mW at 1.0 GHz, and the pair analysis of
section 8.6 takes 3.3 mW on each macro of the pair. The power workload
runs at the grade's period, since sign-off takes the activity from the
testbench run at the periods of the design file, and the 1.1 GHz design
files set 0.909 and 1.818 ns.

12.2 One layout, two grades
---------------------------

Synthesis and every layout stage of both levels read the 1.1 GHz
grade's functional constraints. The 1.1 GHz grade's constraints and
design files are not edited by hand. They are written by
scripts/make_grade.py from the 1.0 GHz files, from which they differ
only in the periods, and make checks that the committed copies match.
The partition's timing views carry no clock period, so one set serves
the top's runs at both grades.

Each level has a sign-off configuration for each grade in signoff/. The
two configurations of a level include the level's shared settings
(slc_line.shared.toml, ruston_slc.shared.toml), so they name the same
netlist, DEF and GDS. They differ in their locked limits, design file
and constraints, the partition's in its macro power, and the top's in
the partition report that it reads. Each reads the func and shift
constraints named after it, apart from slc_line_1100, which reads the
partition's one shift file. The configurations are given below.

====================  =======  ========================================
Configuration         Grade    Partition report read by the top
====================  =======  ========================================
slc_line.toml         1.0 GHz  none
slc_line_1100.toml    1.1 GHz  none
ruston_slc.toml       1.0 GHz  build/signoff/slc_line/report.json
ruston_slc_1100.toml  1.1 GHz  build/signoff/slc_line_1100/report.json
====================  =======  ========================================

Each top configuration names its own grade's partition report, so the
top of a grade is judged with the partition run of the same grade, and
its partition power is that run's (Ruston-SLC design review, finding
G4).

12.3 Area that the die leaves
-----------------------------

The outline is unchanged, so the partition has the core of section 6.2
with 5,462.5 um2 of free area, and one row of core height costs
68.76 um2. The figures at the start of placement are given below, from
the floorplan check on the stitch stage's database. Release 2.0's are
from the build of commit 6d80b09.

==============================  ============  ============  ==================
Quantity                        Release 1.3   Release 2.0   Bound
==============================  ============  ============  ==================
Cells and taps                  3,065.0 um2   3,075.4 um2   3,078.1 um2
Logic-area utilization          56.11%        56.30%        56 +/- 0.35%
==============================  ============  ============  ==================

The start holds 10.4 um2 more than release 1.3's, and 2.7 um2 remain
within the tolerance.

Placement adds much more at this grade. Placed with release 1.3's
placement settings, the partition holds 3,436.1 um2 (e1 below) against
release 1.3's 3,218.2 um2, and nearly all of the difference goes to the
150 ps data slew limit. Three runs of the partition at 1.1 GHz, stopped
after placement, show the cost. They are given below.

======  ===============  ============  ===========  =====  =========
Run     Data slew limit  Placer's      Cell area    Band   Setup,
                         repairs       placed              placed
======  ===============  ============  ===========  =====  =========
e1      150 ps           kept          3,436.1 um2  66.1%  +39.9 ps
e3      none             kept          3,224.7 um2  62.1%  +41.1 ps
e4      150 ps           not kept      3,399.3 um2  64.9%  +47.8 ps
======  ===============  ============  ===========  =====  =========

The limit costs 211 um2 at placement (e1 against e3), about three rows
of core height. Nearly all of it is buffers (1,352 more, 118.4 um2) and
inverters (1,503 more, 84.0 um2). Without the limit, 771 pins of the
placed partition are over 150 ps at SS (e3). The timing-driven placer
also buffers and resizes cells while it spreads them, and kept those
repairs. It no longer keeps them (-keep_resize_below_overflow 0, e4),
so the repair after placement meets the slew limit in one pass. That
saves 36.8 um2, leaves the band at 64.9% and moves setup at placement
from +39.9 to +47.8 ps.

In the development build of commit efc59f2, which places with these
settings, the routed partition holds 3,548.0 um2 of cells (65.0%), and
its band reads 67.3%, where release 1.3 held 3,312.0 um2 and 63.6%.

The floorplan check therefore judges utilization (54 to 65%) and the
density of each region (65% at most) on the placed partition, and only
reports the routed figures. The plan states the region limit at the
floorplan, as a rule for sizing the regions so that the band does not
take the logic that the stripes cannot hold (Ruston-SLC design review,
finding R9). The placed partition is the first database in which every
cell stands in its region, so the rule is judged there. Routing then
adds the clock tree, the hold buffers and the repair of the routed
timing, which the rule was not written to bound. The check of release
1.3 also held the routed figures to 65%, and the routed band of this
grade, at 67.3%, is over that. On this layout the check reads 62.2%
placed, with the band at 64.9%, and reports 65.0% and 67.3% routed.

12.4 RTL at 1.1 GHz
-------------------

At 1.0 GHz the partition's worst path (e conj(y) to the new gain) had
+49 ps, so at 0.909 ns it was expected to start about 42 ps short. A
trial at placement decides whether a path needs an RTL change. The
trial (make trial) times each placed level at SS with ideal clocks under the 1.1 GHz
constraints, and reports the worst path of each group and the endpoints
below 0, -20 and -40 ps. On the build of commit 6d80b09 it found no
failing endpoint on either level, and the e conj(y) path read +39.9 ps.
The worst paths by group are given below.

=========  ====================  =========  ==================================
Level      Group                 Slack      Path
=========  ====================  =========  ==================================
Partition  inside                +39.9 ps   u_error.e_i[1] to
                                            u_update.ey_ii[27]
Partition  into the partition    +100.1 ps  dec_ready to
                                            u_out.decision_reserved[1]
Partition  out of the partition  +143.0 ps  u_seq.acc_rdata[24] to
                                            acc_rdata[24]
Partition  into the macros       +181.0 ps  u_seq.access_index[11] to a gain
                                            macro
Partition  out of the macros     +206.5 ps  a gain macro to u_gain.g_q[9]
Top        top only              +85.5 ps   u_dec_merge.held[1] to
                                            u_dec_merge.spare_data[1][7]
Top        into the partitions   +111.8 ps  u_dec_merge.line_ready[1] to
                                            u_line1/dec_ready
Top        out of the            +86.6 ps   u_line3/scan_out[3] to
           partitions                       scan_out[3]
Top        clk_core to clk_cfg   +251.7 ps  u_rst_pipe.stage[1] to
                                            u_axi_slave.axi_rvalid
Top        clk_cfg to clk_core   +208.4 ps  u_axi_slave.req_toggle to
                                            u_reg_core.acc_valid[3]
Top        ready paths           +67.7 ps   rpt_ready to
                                            u_rpt_merge.rpt_tone[8]
=========  ====================  =========  ==================================

No path called for an RTL change, so no spare cycle is used. Tone k's
correction update is applied at the end of its P9 and the gain row is
written at P10 (section 3.3), and the start rules and the edge table of
section 3.4 are unchanged. The three spare cycles of the correction loop
and the one of the gain write-back (Ruston-SLC design review, findings
G1 and G2) stay unused, so the start rules that a P11 write would need
are not derived. The placed trial met 0.909 ns at SS without an RTL
change, so the RTL of commit 6d80b09 is frozen for release 2.0
(section 10.7).

The layout spends much more of the SLVT share at this grade. In the
build of commit 6d80b09 the partition held 27,519 cells, 34.9% of them
SLVT, against the limit of 35% and release 1.3's 24,649 cells and
18.7%.

The top's single-cycle ready paths run from dec_ready and rpt_ready to
the head registers of their merges (section 4.2). A ready must move the
head in the cycle in which it is seen, and a registered ready would
change the merges' slot rules and need its own backpressure test, so
these paths are closed by structure and placement (Ruston-SLC design
review, finding G3). Flat timing with each copy's own parasitics
reports them as a group at both grades. In the development build of
commit efc59f2 it reads them at +55.8 ps at SS at 1.0 GHz and +14.8 ps
at 1.1 GHz (rpt_ready to u_rpt_merge.rpt_tone[35]), where they are the
worst flat paths of the grade.

12.5 Figures at both grades
---------------------------

The figures below are those of the whole sign-off runs of all four
configurations and of the project's own checks at each grade, in the
development build of commit efc59f2. The clean build of commit 26536cb,
the release run, wrote the same final DEFs byte for byte and gave the
same figures, with SIGNOFF PASS on all four configurations and every own
check passing at both grades. Setup is read at SS and hold at FF,
over both modes. Both grades time the same netlist and layout, so the
figures that do not depend on the period (hold, SLVT share, clock slew
and the latencies in cycles) are equal.

===================================  ================  =========  =========
Figure                               Bound             1.0 GHz    1.1 GHz
===================================  ================  =========  =========
Partition setup                      0 ps              +77.2 ps   +24.5 ps
Partition hold                       0 ps, 10 ps       +12.8 ps   +12.8 ps
                                     margin
Top setup                            0 ps              +54.2 ps   +13.3 ps
Top hold                             0 ps, 10 ps       +12.1 ps   +12.1 ps
                                     margin
Flat setup                           0 ps              +55.8 ps   +14.8 ps
Flat hold                            10 ps             +12.1 ps   +12.1 ps
Flat setup, ready paths              0 ps              +55.8 ps   +14.8 ps
SLVT share, partition                35%               29.8%      29.8%
SLVT share, top                      35%               11.4%      11.4%
Static IR, partition                 0.5%              0.212%     0.232%
Static IR, top                       1.5%              1.058%     1.147%
Enabled pair IR, partition           0.5%              0.288%     0.316%
Enabled pair IR, top                 1.5%              0.488%     0.535%
Enabled pair IR, both levels         2.0%              0.776%     0.851%
Enabled pair IR, flat                2.0%              0.624%     0.685%
Clock-pin slew at SS, partition      60 ps             45.6 ps    45.6 ps
Clock-pin slew at SS, top            60 ps             51.9 ps    51.9 ps
Power at TT, partition               none              10.82 mW   11.74 mW
Power at TT, top                     none              93.75 mW   101.77 mW
Gain write-back                      14 cycles         13         13
correction_apply_cycles              5 cycles          2          2
correction_read_cycles               8 cycles          6          6
correction_read_margin_cycles        at least 1 cycle  4          4
Tone interval                        4,000             4,000      4,000
                                     millicycles
===================================  ================  =========  =========

Flat timing is own-flat-timing with each partition copy's own
parasitics, and at 1.1 GHz its worst path is a ready path (rpt_ready to
u_rpt_merge.rpt_tone[35]). Clock-pin slew is the worst of every pin of
the clock network by the project's clock slew check (own-clock-slew),
which reads 38.2 and 36.1 ps in the partition and 43.1 and 41.2 ps at the top
at TT and FF. Power and IR rest on the fakeram's typical-only view and
are estimates. The latencies and the tone interval come from the latency
testbench and the top-level testbench, which run on the RTL and do not
depend on the grade.

The enabled pair figures are those of own-ir-pair (section 8.6), with
3 mW on each macro of the pair at 1.0 GHz and 3.3 mW at 1.1 GHz. In the
development build that check first failed at both grades without a
figure, because it read the top's supply sources from
signoff/ruston_slc.toml, while they stand in the shared settings that
the configuration includes. Its figures above come from a second run
on the same build, with the script of commit 6de1c17, which reads the
included file as well. In the second run its failing case, 12 mW on every
macro, failed as it must (0.749% in the partition, 2.72% at the top).

In the development build every check of the four sign-off runs passed
except two. The record check failed, because runs/signoff.csv held
release 1.3's figures and no row for the 1.1 GHz configurations, and the
top's levels check failed at both grades, because the partition's report
read FAIL for that reason alone. Every other own check passed at both
grades, each after failing on its case. In the clean build of commit
26536cb, whose make signoff ran with --record and renewed
runs/signoff.csv, the record and levels checks passed, every own check
passed at both grades, the pair check included, and all four
configurations gave SIGNOFF PASS.

13. Spare cells
===============

Release 2.1 keeps release 2.0's RTL, constraints, outlines, grades and
sign-off configurations, and adds clusters of spare cells to both levels.
Release 1.3 made its functional fix by placing new cells, which changes
every mask. On release 2.1 a fix takes over spare cells instead, so it
changes only metal and via layers. The placement stage of each level
inserts the clusters after global placement (flow/common/spares.tcl),
from one recipe (flow/common/spare_cluster.txt) and the level's own list
of sites (spare_sites.txt in the level's flow folder).

13.1 Cluster
------------

The recipe follows release 1.3's ECO and what a stored control bit
needs. That ECO placed eleven cells: a scan flop, two NOR2, a NAND2, an
AND5, an AOI221, an AO21, an AND2 and three inverters (run record
Ruston-SLC pilot-only tracking ECO, section 4). A control bit such as
STEP[16] needs a flop, gates that decode its write and its read, an
update gate that forms the next state from the write, the hold and the
reset (the AOI221 there) and a read-back gate that puts the bit on the
read data (the AO21 there). A cluster holds the cells of one such bit,
a second flop whose update and read-back a fix builds from the NAND2,
NOR2 and OAI22 gates, and an XOR2 for compare terms and a buffer.
Every cluster holds the cells below, named spare_CLUSTER_ROLE (for
example spare_s1a_ff0). The areas are the kit's LEF sizes.

===================================  ====================  =====  =======  ======
Role                                 Master                Count  Area     Inputs
                                                                  (um2)    tied
===================================  ====================  =====  =======  ======
Stored bit (ff0, ff1)                SDFHx1_ASAP7_75t_R    2      0.3645   low
Polarity, reset term (inv0 to inv2)  INVx1_ASAP7_75t_L     3      0.0437   low
Long net (buf0)                      BUFx2_ASAP7_75t_L     1      0.0729   low
Write decode, load (nand0, nand1)    NAND2x1_ASAP7_75t_L   2      0.0875   high
Select decode (nor0, nor1)           NOR2x1_ASAP7_75t_L    2      0.0875   low
Read decode (and0)                   AND5x1_ASAP7_75t_L    1      0.1166   high
Update (aoi0)                        AOI221x1_ASAP7_75t_L  1      0.2041   low
Update, select (oai0)                OAI22x1_ASAP7_75t_L   1      0.1458   low
Read-back (ao0)                      AO21x1_ASAP7_75t_L    1      0.0875   low
Compare (xor0)                       XOR2x1_ASAP7_75t_L    1      0.1750   low
Tie low (tielo)                      TIELOx1_ASAP7_75t_R   1      0.0437   ..
Tie high (tiehi)                     TIEHIx1_ASAP7_75t_R   1      0.0437   ..
===================================  ====================  =====  =======  ======

A cluster holds 17 cells of 2.0995 um2 in all, about 2.10 um2, which is
7.78 um of row. The gates are of the smallest drive. BUFx2 is the
smallest buffer that the flow may use, since the dont-use lists of both
levels bar every xp cell. The ASAP7 scan flop has no reset (section
2.4), so a fix builds a bit's synchronous reset from the cluster's
gates, as release 1.3 did with an inverter and the AOI221. Release 1.3's
flop drove a net of about 105 um and was changed to SDFHx3 for its slew
(329.5 ps as SDFHx1). Release 2.x holds data slew to 150 ps (section
12.1), so a spare flop or gate that must drive more than a few microns of
wire drives it through the cluster's BUFx2 or a cell placed by the fix.

The gates are LVT, to give a fix's paths room at 0.909 ns, where the
partition's setup is +24.5 ps (section 12.5). The flops are RVT, like
1,343 of the 1,936 flops of release 2.0's partition, and so are the tie
cells. No spare cell is SLVT, and the spares are counted in the SLVT
share.

13.2 Amount
-----------

Each level holds spare cells of about 1% of its routed cell area. The
count is the whole number of clusters nearest 1% of the cells of
release 2.0's routed level, taps left out, since no fix needs a tap. The
partition's cells are sign-off's cell area of release 2.0, which with
the taps is the 3,548.0 um2 of section 12.3. The top's are those of the
routed top of release 2.0, whose final DEF, summed with the kit's LEF
sizes and without fill, decap and the partitions, holds 2,744.0 um2 of
cells and 154.3 um2 of taps. Sign-off's cell area of that top reads the
same 2,744.0 um2. The derivation is given below.

==================================  ===============  ===============
Quantity                            Partition        Top
==================================  ===============  ===============
Routed cells, release 2.0           3,474.2 um2      2,744.0 um2
Taps                                73.8 um2         154.3 um2
Cells and taps                      3,548.0 um2      2,898.2 um2
1% of the cells                     34.7 um2         27.4 um2
Clusters of 2.0995 um2              16.5, so 17      13.1, so 13
Spare cells                         289              221
Spare area                          35.7 um2         27.3 um2
Share of the cells                  1.03%            0.99%
Share of the cells and taps         1.01%            0.94%
==================================  ===============  ===============

The block therefore holds 149 clusters (17 in each of the eight
partitions and 13 in the top), 2,533 cells and 312.8 um2.

13.3 Partition placement
------------------------

At placement release 2.0's band is at 64.9% against its 65% rule
(section 12.3). One cluster would add 0.07 point to it (2.10 um2 of
3,184.3 um2), so no cluster goes to the band. One cluster stands near the
north end of each of the six stripes, which touch the band, a second in
the middle of each stripe, and five in the update column, three at its
north end and two in its south half. The stripe clusters stay 3 um
below the macro tops, so every cell's centre lies in its stripe, the
floorplan check counts none of them in the band, and the rows next to
the band stay free for the logic that placement puts there. The stripe sites lie 38.44 um apart, the pitch of the macro pairs,
and the column's sites stand between stripes 4 and 5, so the sites are
about 38 um apart along the width at most. They are given below, in um
from the partition's lower left corner.

==================  ===========  =====================  =========  =====
Region              Clusters     x                      y          Width
==================  ===========  =====================  =========  =====
Stripes 1 to 6      s1a to s6b,  19.76, 58.20, 96.64,   39.20 and  3.9
                    two each     135.08, 197.52,        21.00
                                 235.96
Column, north end   c1, c2, c3   160.30, 166.30,        40.50      5.0
                                 172.30
Column, south half  c4, c5       162.30, 170.30         12.00      5.0
==================  ===========  =====================  =========  =====

The cells of a cluster are packed from its centre across the width
given, nearest rows first, on sites that no fixed cell, macro halo or
blockage holds. Each cell keeps two free sites on either side for the
detailed placer's padding of one site. Every cell must lie within 6 um
(Chebyshev) of its site.

The densities of release 2.0 at placement, with the spare area added,
are given below. They are sums on release 2.0's placement, from the
placement stage's utilization report of its layout, and not a placement
of release 2.1, whose figures stand in section 13.9.

=======  ============  ===============  ==========  ===============
Region   Area (um2)    Release 2.0      Spares      Sum
                       placed           (um2)
=======  ============  ===============  ==========  ===============
Band     3,184.3       64.9%            none        64.9%
Column   1,008.9       63.1%            10.5        64.1%
Stripes  210.2 each    51.5 to 58.3%    4.2 each    53.5 to 60.3%
=======  ============  ===============  ==========  ===============

The column then stands 0.9 point under its rule. The band takes no
spare, but it already stands 0.1 point under its rule, so any change of
the placement can bring it over. The run record Ruston-SLC spare
cluster placement, section 1, gives the placements that led to the
sites above, and section 13.9 the figures of release 2.1.

Every register of the band and the column must lie within 36 um
(Manhattan) of a spare flop, so that a fix finds a flop close to the
logic that it changes. The bound is derived below for the band, which
the stripe clusters serve.

==================  ========  ============================================
Term                Value     Derivation
==================  ========  ============================================
Along the width     19.24 um  half the 38.44 um between neighbouring
                              stripe sites is 19.22 um, and the band's west
                              and east ends lie 19.22 and 19.24 um from
                              the outer sites
Across the height   15.88 um  the band's top edge at 55.08 um less the
                              north cluster's centre at 39.20 um
Sum                 35.12 um
Bound               36 um     the sum rounded up
==================  ========  ============================================

Both terms are taken at their worst, and the 0.88 um left over covers
a flop's offset from its site's centre. The column's registers lie
within 21.3 um of a column site. The Ruston-SLC architecture plan,
section 11, estimated about 32 um, which is the term along the width
plus the band's height of 12.50 um. The clusters stand below the macro
tops, so the term across the height is 15.88 um here. The worst
distance, measured by the spare census on the routed partition of the
development build of commit a900662, is 33.43 um, from a register of the
input buffer to a flop of cluster s3a, over 1,529 band and column
registers.

13.4 Top placement
------------------

At the top the clusters are placed by interface, beside the logic that a
fix of that interface would change. Two stand in the west margin for the
ingress and two in the east margin for the merges, each at the height of
a band-facing row channel (0/1 and 2/3), where the rows' tones and
outputs run. In the north strip, n1 and n2 on clk_core stand among the
cells of the register path's core side, and n3 and n4 on clk_cfg beside
the AXI4-Lite slave, so that a fix on either side of the crossing finds
flops of its own clock there. Five stand in the row channels. r1 and r2
lie near the middle of each partition column in channel 0/1, r3 where
channel 1/2 meets the column channel, and r4 and r5 as r1 and r2 in
channel 2/3. The sites are given below, in um from the top's lower left
corner.

=======  ===============  ========  ========  ========  =====
Cluster  Region           Clock     x         y         Width
=======  ===============  ========  ========  ========  =====
w1       west margin      clk_core  2.97      62.75     4.4
w2       west margin      clk_core  2.97      193.79    4.4
e1       east margin      clk_core  531.68    62.75     7.0
e2       east margin      clk_core  531.68    193.79    7.0
n1       north strip      clk_core  228.00    257.50    6.0
n2       north strip      clk_core  272.00    257.50    6.0
n3       north strip      clk_cfg   246.00    264.00    6.0
n4       north strip      clk_cfg   286.00    264.00    6.0
r1       row channel 0/1  clk_core  134.00    62.75     6.0
r2       row channel 0/1  clk_core  402.00    62.75     6.0
r3       row channel 1/2  clk_core  266.64    128.27    6.0
r4       row channel 2/3  clk_core  134.00    193.79    6.0
r5       row channel 2/3  clk_core  402.00    193.79    6.0
=======  ===============  ========  ========  ========  =====

Cells are packed as in the partition and must lie within 8 um
(Chebyshev) of their site. A cluster in a margin or the north strip
joins that region's group, so its clk_core flops hang on the region's
clock taps like the region's other registers (section 7.2). Two clusters
add 4.2 um2 to each margin, 0.3 point of the west margin's 1,296.5 um2
of rows and 0.2 point of the east margin's 2,016.7 um2. The 60% of
section 6.4 is the density at which the margins were sized, and release
2.0's west margin already ended routing at 62.6%. The margins are held
under the 65% of the partition's regions. With spares they end routing
at 64.0% (west) and 62.4% (east) in the clean build of commit 1ec0ecd,
which adds the eco stage's 41 margin buffers to the west margin, and at
63.7% and 62.4% in the clean build of commit e8deb53, whose eco stage
sizes the margins' clock buffers instead (section 7.2).

The north strip overlaps both margins at the top corners, where a cell
would stand in two regions, which sign-off's placement check rejects.
The placement stage blocks the free sites there. Release 2.0 had placed
no cell in the corners, while the first top with spares placed two of
the north strip's cells there. Cutting the strip back to the margins
instead moved the top's repair enough to bring the west margin to 65.5
and 65.8% in two runs (run record Ruston-SLC spare cluster placement,
section 5).

13.5 Connections
----------------

Every gate input is tied to a tie cell of its own cluster. The inputs of
NAND2 and AND5 go to TIEHI and every other input to TIELO. A NAND2,
AND5, NOR2 or XOR2 of which a fix uses fewer inputs then acts as the
narrower gate, since its unused inputs stay at the level that does not
control it. The complex gates are not so: an OAI22 with both inputs of a
pair low gives 1, and an AO21 with A1 and A2 low passes B alone. A fix
that uses one of them moves each unused input of a pair that it uses to
TIEHI (OAI22, AOI221) or leaves the unused AND pair low (AO21, AOI221),
as the function needs. A cluster's two tie nets
(spare_CLUSTER_low and spare_CLUSTER_high) reach that cluster only.
Outputs are left open. A fix cuts the inputs that it needs from their
tie net and connects them and the output to nets of the design, so it
changes only metal and vias.

The pins of a spare flop are connected as given below.

=====  ================================================================
Pin    Connection
=====  ================================================================
CLK    the net of its domain's clock port (clk_core or clk_cfg), before
       the tree is built
D      the cluster's TIELO
SI     QN of the chain flop that it follows
SE     the scan enable net of the chain flop that it follows
QN     SI of the next flop in the chain
=====  ================================================================

The clock pins join their domain's clock before the tree is built, so
the tree builder balances them with the other registers. A flop that a
fix takes over is therefore already balanced, and the clock slew check
(section 12.5) already counts its clock pin and the cells that drive it.

Each cluster's two flops are stitched into the scan chain of the nearest
chain flop of the same clock, between that flop and the flop that it
shifts into. A flop behind a clock gate counts for the gate's clock. The
flops could have been left off every chain with SI and SE tied
inactive, but the chain checks of both levels require every scan flop
on a chain and would need an exception for them. The flops are
stitched instead, so that they shift and are counted like every other
flop, and the scan shift simulation, the chain checks and equivalence
hold with no exception. A fix that takes over a spare flop cuts its D
from the tie and adds loads to its QN, and the chain stays as it was. A
cluster adds two flops to one chain, so the number of inversions along
the chain keeps its parity (SDFH has only an inverted output, section
2.4). Each chain is longer by the spare flops that it takes.

13.6 Protection
---------------

The spare cells are protected from their insertion to the final layout,
as given below.

=================  ======================================================
Object             Protection
=================  ======================================================
Every spare cell   FIRM placement from insertion, so the detailed placer,
                   the repairs and the decap and fill steps place around
                   it. The placement stage stops if a spare cell is not
                   fixed after its first legalization, and the spare
                   census checks every cell of the routed layout.
Gates, tie cells   dont-touch from insertion, so repair, resizing and
                   hold fixing never resize, remove or replace them
Tie nets           dont-touch from insertion, so no repair buffers them
Flops              dont-touch once stitched, released while the clock
                   tree is built, and dont-touch again at once after it
=================  ======================================================

The flow's repairs add cells of their own and never take a spare as a
buffer or a repair cell. A dont-touch flop stops the tree builder, so
the clock tree stage releases the spare flops before it builds the tree
and protects them again before any repair. The spare census (section
13.8) holds each flop to its master in the routed layout.

13.7 Starting utilization
-------------------------

The starting utilization is unchanged at 56% +/- 0.35%. The floorplan
check takes the starting figure on the stitch stage's database (section
6.2), the spares are inserted later in the placement stage, and release
2.1 keeps release 2.0's netlist. The start therefore reads release 2.0's
56.30% (section 12.3). The floorplan check reports the spare area on a
line of its own, which fails if the stitch stage's database holds a
spare cell, and judges the placed partition, spares included, between
54% and 65% with every region at 65% at most. The spares add
0.65 point at placement (35.7 um2 of 5,462.5 um2 of free area), which
would bring release 2.0's placed 62.2% to about 62.9%.

13.8 Checks and hand-off
------------------------

Two project checks cover the spares (section 10.5). The spare census
(make own-spares) reads each routed level and holds its spares to the
recipe and the sites: masters and counts, fixed places within the
radius of their site, ties, open outputs, flop clocks and chains, and in
the partition the distance bound of section 13.3. The base-layer
comparison (make own-base-layers) reads two layouts of one level, such
as release 2.1 and a metal-only ECO on it, and fails on any component
added, removed, moved, flipped or remastered, and on any difference in
the GDS layers below M1. Until the ECO exists it compares each level's
final layout with itself, which shows only that both files are read and
that the DEF and the GDS hold the same cells. OWN_BASE_REFERENCE names
the build folder of the base release for the ECO.

Scan shift, equivalence and the reset check cover the spare flops as
they cover every other flop. The scan shift simulation and sign-off's
equivalence check read the routed netlists, which hold the spares. The
reset check runs on the RTL, the synthesized netlists and the routed
netlists.

The hand-off views gain a list of the spare cells of each level and the
scan chains of each level in DEF, spare flops included.

13.9 Figures
------------

The figures of releases 2.0 and 2.1 at both grades are given below.
Release 2.0's are those of section 12.5 and of the clean build of
commit 26536cb. Both grades time one layout, so the figures that do not
depend on the period are equal at both.

==================================  =========  =========  =========  =========
Figure                              2.0,       2.1,       2.0,       2.1,
                                    1.0 GHz    1.0 GHz    1.1 GHz    1.1 GHz
==================================  =========  =========  =========  =========
Setup at SS, partition (ps)         +77.2      +71.1      +24.5      +29.1
Setup at SS, top (ps)               +54.2      +53.8      +13.3      +12.8
Setup at SS, flat (ps)              +55.8      +46.3      +14.8      +5.3
Hold at FF, partition (ps)          +12.8      +12.3      +12.8      +12.3
Hold at FF, top (ps)                +12.1      +11.0      +12.1      +11.0
Hold at FF, flat (ps)               +12.1      +11.8      +12.1      +11.8
Clock slew at SS, partition (ps)    45.6       45.3       45.6       45.3
Clock slew at SS, top (ps)          51.9       50.8       51.9       50.8
Data slew at SS, partition (ps)     104.6      107.6      104.6      107.6
Data slew at SS, top (ps)           137.3      132.2      137.3      132.2
SLVT share, partition (%)           29.8       31.9       29.8       31.9
SLVT share, top (%)                 11.4       9.1        11.4       9.1
Static IR at TT, partition (%)      0.212      0.194      0.232      0.214
Static IR at TT, top (%)            1.058      1.073      1.147      1.164
Cell area, partition (um2)          3,474.2    3,511.5    3,474.2    3,511.5
Cell area, top (um2)                2,744.0    2,786.9    2,744.0    2,786.9
Partition utilization, placed (%)   62.2       62.7       62.2       62.7
Partition utilization, routed (%)   65.0       65.6       65.0       65.6
Band at placement (%)               64.9       64.87      64.9       64.87
Stripes at placement (%)            51.5 to    52.2 to    51.5 to    52.2 to
                                    58.3       60.3       58.3       60.3
Column at placement (%)             63.1       63.65      63.1       63.65
Leakage at TT, partition (mW)       1.642      1.652      1.642      1.652
Leakage at TT, top (mW)             0.055      0.045      0.055      0.045
Power at TT, partition (mW)         10.82      10.98      11.74      11.91
Power at TT, top (mW)               93.75      94.68      101.77     102.79
Flops, partition                    1,936      1,970      1,936      1,970
Flops, top's own                    2,852      2,878      2,852      2,878
==================================  =========  =========  =========  =========

Clock slew is the worst pin of the clock slew check, and data slew the
worst pin of sign-off's electrical check. The partition's utilization
is the logic-area utilization of section 6.2, and the region densities
are those of the placement stage's report. Leakage and power are those
of sign-off's power check. The partition's leakage includes the twelve
macros' 1.547 mW, and the top's covers its own cells only. Power and IR
rest on the fakeram's typical-only view and are estimates. Release 2.1's
figures are those of its clean build of commit e8deb53. Its cell areas
include the spares (35.7 um2 in the partition, 27.3 um2 at the top), and
its flops the spare flops (34 and 26). Sign-off's size check counts the
synthesized netlist, which holds no spare.

The spares cost 1.0% of each level's cell area, 0.5 point of the
partition's placed utilization and 0.6 point routed, and 0.01 mW of the
partition's leakage. The top's leakage fell, because its repairs took
fewer SLVT cells on this placement. Every target of release 2.0 holds at
both grades. The spares changed the top's clock sinks, and the first
release run of release 2.1, at commit 1ec0ecd, missed the boundary clock
check at SS (credits +12.4, merges +12.3, ready -13.0 ps against 10 ps)
and clk_cfg against clk_core at FF (-12.4 ps). Commit e8deb53 balances
the margins on their interface registers (section 7.2) and sizes the
clk_cfg chain last (section 7.3): every class mean then lies within
4.1 ps at SS and FF, and clk_cfg at +8.5 ps (SS) and -8.9 ps (FF). The
balance moved the east margin's registers about 12 ps earlier against the
port budgets' reference, which cost the top 6 ps of setup and flat timing
8 ps, on the path from the input rpt_ready into the east margin. The run
record Ruston-SLC spare cluster placement, section 6, gives the cause and
the attempts. Top hold at FF fell from +12.1 to +11.0 ps, within its 10 ps
margin.

14. Release 2.2
===============

Release 2.2 repairs three faults of release 2.1's RTL and one of its
hand-off flow, and lays out both levels again from the RTL with release
2.1's outlines, grades, spare plan and sign-off configurations. Each fault
was shown by a test of the project's own benches that fails on release
2.1's sources and passes after the repair (run record Ruston-SLC release
2.2 repairs). The repairs are given below.

+--------------------------------+---------------------+--------------------------+
| Repair                         | Where               | Specified in             |
+================================+=====================+==========================+
| Valids and readies at 0 from   | rst_port_gate,      | section 5.2              |
| the start of a reset pulse     | ruston_slc          |                          |
+--------------------------------+---------------------+--------------------------+
| A partial CORR write keeps the | gain_update         | interface document,      |
| update of its cycle in the     |                     | section 6.6              |
| bytes that it leaves           |                     |                          |
+--------------------------------+---------------------+--------------------------+
| A line at three samples takes  | slc_rpt_merge       | section 4.2              |
| its fourth before its turn     |                     |                          |
+--------------------------------+---------------------+--------------------------+
| The hand-off models carry the  | flow/handoff        | integration notes,       |
| adders' CON to SN arc          |                     | hand-off views           |
+--------------------------------+---------------------+--------------------------+

The repairs are not a metal-only change on release 2.1. A port gate needs
flops that clear asynchronously, and the spare clusters hold only scan
flops without a reset (section 13.1), so no change of metal and vias can
build one. The new layout carries all four repairs, and no ECO script or
patch was written for them. The spare clusters stay in both levels for
later fixes.

Three changes to the flow came with the new layout. The partition is
synthesized at the highest effort, since the repaired RTL drew 3 to 7%
more cell area at medium effort and the fixed outline holds the 56%
starting utilization of section 6.2 only within 2.6 um2 of release 2.1's
netlist. The partition's hold repair margin was raised, and the top's eco
stage reads its constraints again on the final tree before it repairs
hold (section 7.4). The top's north strip stops at the margins, because sign-off's
legality check gives a site where two regions overlap to one of them.

The figures of release 2.2's clean build of commit 832a3d5 are given
below beside release 2.1's (section 13.9). Both grades time one layout.

==================================  =========  =========  =========  =========
Figure                              2.1,       2.2,       2.1,       2.2,
                                    1.0 GHz    1.0 GHz    1.1 GHz    1.1 GHz
==================================  =========  =========  =========  =========
Setup at SS, partition (ps)         +71.1      +76.2      +29.1      +25.0
Setup at SS, top (ps)               +53.8      +68.5      +12.8      +27.6
Setup at SS, flat (ps)              +46.3      +63.0      +5.3       +22.1
Hold at FF, partition (ps)          +12.3      +9.5       +12.3      +9.5
Hold at FF, top (ps)                +11.0      +11.2      +11.0      +11.2
Hold at FF, flat (ps)               +11.8      +11.2      +11.8      +11.2
SLVT share, partition (%)           31.9       16.5       31.9       16.5
SLVT share, top (%)                 9.1        7.3        9.1        7.3
Static IR at TT, partition (%)      0.194      0.321      0.214      0.353
Static IR at TT, top (%)            1.073      1.066      1.164      1.157
Starting utilization (%)            56.30      56.11      56.30      56.11
Power at TT, partition (mW)         10.98      10.91      11.91      11.84
Power at TT, top (mW)               94.68      94.38      102.79     102.50
==================================  =========  =========  =========  =========

The partition's hold of +9.5 ps lies 0.5 ps under the 10 ps margin of
section 7.4, and the boundary clock check finds the reset class 12.6 ps
off at SS against 10 ps (section 7.2), because the eco stage balances
only the margins' interface classes and not the reset pipeline's
registers. Both are open.
