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

The block is closed on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). What is seen
at the ports and registers is specified in the Ruston-SLC interface
document, which this specification does not repeat.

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
"written at Pn" is clocked by the edge that starts Pn, with its address,
enable and write data registered at Pn-1. The stages are given below.

=====  ==========================================================  ============
Cycle  Work                                                        Unit
=====  ==========================================================  ============
P0     tone taken from line_in; x, tone, sync registered; gain     line_seq
       address and look-ahead enable registered
P1     gain macro read; read row registered in the macro stripe    gain_tbl
P2     bank and half select; g, loading and the row's other word   gain_tbl
       registered
P3-P4  y = x g, registered at P4                                   gain_apply
P5-P6  z = y c and p = x c, with c taken from CORR in P5,          gain_apply
       registered at P6; history address and enable registered at
       P5
P6     history macro read (sync tones); row registered in the      err_hist
       stripe
P7     decision, reference and e registered                        slicer,
                                                                   err_form
P8     q formed from e; history row with q merged and registered;  err_form,
       decision word and report sample enter line_out; e conj(p)   err_hist,
       and e conj(y) registered                                    gain_update
P9     g' and Dc registered; Dc applied to CORR or held; gain row  gain_update,
       write data and address registered; history row written      gain_tbl
P10    gain row written                                            gain_tbl
=====  ==========================================================  ============

The gain write-back lands at P10, 12 cycles after the equalizer accept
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
the later start by one cycle. Table accesses take macro edges that no
tone holds.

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
cycle while the following beat proceeds. Each tone is therefore delivered
one cycle after dispatch, and P0 is the accept plus 2 when the buffer and
the partition are idle.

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
the synchronized resets inactive. Every flop resets synchronously, since
the ASAP7 scan flops have no asynchronous reset. The top drives each
partition's rst_n from the synchronized core reset through a pipeline
register.
