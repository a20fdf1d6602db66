.. ===========================================================================
.. design_review.rst: findings against the Ruston-SLC plan
.. ===========================================================================

============================
Ruston-SLC design review
============================

1. Scope
========

The plan of Ruston-SLC was reviewed before design work, against the
requirements alone, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding was shown by a failing case, and the plan was fixed. A second
reading of the plan found five more faults, and the derivation of the
minimum reset lengths found one more. Each fix now stands in the
Ruston-SLC interface or the Ruston-SLC specification.

The test column names the planned test or run. Its status is filled in
from the runs, and none of them has been run yet.

2. First review
===============

The findings of the first review are given below. Severity is serious
where the fault breaks a requirement and minor where it misleads the
design or its checks.

====  ==============================  ========  ==============================  ==============================  ==========
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ==========
R1    After a completed write,        serious   Replaced by the fixes of L2,    resets run                      not run
      rst_cfg_n alone clears the                L3 and L6. The first plan held
      request toggle, the core side             both sides of the crossing in
      sees it differ from its copy              reset while either domain was
      and replays the access, and               in reset.
      the slave answers a
      transaction that never came.
R2    Tones of one gain bank start    serious   The sequencer reserves every    hazards run, bit-exact          not run
      9 cycles apart (4 then 5): the            write-back edge and delays a    against the model; SRAM
      first tone's write-back and               start by one cycle when its     wrapper assertions
      the later tone's read fall on             read would meet one. At most
      one edge of a single-port                 one gain and one history macro
      macro.                                    is enabled in a cycle.
R3    dec_ready low for ten cycles    serious   Three-entry decision and        backpressure run                not run
      at full rate: started tones               report FIFOs in line_out, and
      overwrite each other in a                 a tone starts only with its
      one-entry output register.                output room reserved.
R4    A line with one credit left     serious   Two-beat skid buffer at the     ingress run                     not run
      gets a beat with both slots,              ingress, with eq_ready
      and the next beat is accepted             registered as room for two
      with nowhere to go.                       beats.
R5    A sync symbol with tones four   serious   A 12-bit tone index for each    sync run                        not run
      apart puts one sample in each             sample (rpt_tone), one sample
      report beat, so a line with               for each sync tone, and the
      one beat in eight runs at one             top packs a line's successive
      tone in eight cycles and the              samples into a beat.
      samples lose their tones.
R6    Four partitions' outputs        serious   Inputs on the partition's       track count (specification,     not run
      (about 464 wires) leave into              short west edge, outputs on     section 6.6); top global
      one 10 um channel with 364 M4             its short east edge, one        route with partition
      and M6 tracks, and only                   report sample for each tone,    abstracts, overflow read at
      vertical M7 crosses a                     and the east-west buses spread  both ends of each channel
      partition.                                over all channels and strips.
R7    A held correction update is     serious   A write of CORR discards every  correction run                  not run
      applied after software has                update held or in flight from
      written CORR, so the write is             tones that read the old value.
      lost.                                     A read returns the register
                                                without the held update.
R8    3 mW on all 96 macros is        serious   3 mW for each enabled macro,    IR runs with bump source        not run
      1.93 W/mm2 over the top and               at most two of twelve enabled   points; SRAM wrapper
      takes 1.6 to 3.3% of drop                 in a partition, so 0.5 mW on    assertions
      before any logic power.                   every instance. Each macro's
                                                clock is gated by its enable.
R9    Stripes of 9 um hold 35% of     serious   Stripes of about 5 um, a 24 um  floorplan and global placement  not run
      the free area but little                  logic column for the update     runs reporting the density of
      logic, which leaves the band              loop, and no region above 65%   each region, with overflow
      at 66 to 77%.                             at the floorplan.
R10   A partition path closed at      serious   10 ps hold margin at each       flat timing at FF with each     not run
      +2 ps reads -2 to -4 ps flat,             level, views written one        copy's parasitics, against the
      and a top path closed against             corner to a session without     top's run on the views
      a view that counts the port               set_driving_cell, and the top
      driver reads about -18 ps.                balanced to the routed views.
R11   Two designs that write c at P9  minor     A latency testbench watches     latency testbench; a mutant     not run
      and at P12 give the same port             the gain write strobes and      delaying the c write by four
      traces, so neither latency can            CORR and prints both figures.   cycles fails the bit-exact
      be measured at the ports.                                                 check
R12   The report merge's peak rate    minor     Text corrected: a line's peak   none needed                     ..
      was stated as one beat in                 is one beat in sixteen, and
      eight.                                    its share of one in eight is
                                                twice that.
R13   Macros are 56.8% of a           minor     The plan's figure is named      floorplan run comparing         not run
      256 x 58 um core, so 56% of               logic-area utilization and      sign-off's figure with the
      the rest is 81% as sign-off               derived in the specification,   project's own script
      counts it, and a flow setting             sign-off's figure is reported
      of 56% would build a                      beside it, and the core is set
      256 x 84 um partition.                    by explicit size.
====  ==============================  ========  ==============================  ==============================  ==========

Two stages were named as tight without a failing case: P7 (slice, error,
quantize and merge) and the first update stage. Placed timing at the
slow corner of the first netlist decides them. The gain write-back has
one spare cycle within its bound, and the history write sits at P9 so
that the slicer and the quantizer get a cycle each.

3. Later findings
=================

The later findings are given below. Their fixes are settled in the
interface and the specification.

====  ==============================  ========  ==============================  ==============================  ==========
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ==========
L1    Data tones with loading 0 are   serious   A data tone with loading 0      loadings run                    not run
      decided as 0, so their error              updates neither its gain nor
      is the whole value, their                 the correction. Its gain is
      gain is driven to zero, and               written back unchanged.
      the next sync report of that
      tone is wrong.
L2    A core reset alone discarded    serious   The cfg side keeps its state    resets run                      not run
      an accepted AXI4-Lite                     through a core reset, answers
      request, so the master waited             an accepted transaction that
      for a response forever.                   has no response with SLVERR,
                                                and holds a response that is
                                                already valid.
L3    After a cfg reset alone, the    serious   The core side keeps an          resets run                      not run
      response of an access                     outstanding flag that only the
      started before it answers a               core reset clears, marks the
      new read with old data.                   access at a cfg reset, and
                                                drops its response.
L4    A beat with both slots on one   serious   A one-tone holding register     ingress run, same-line beats    not run
      line waits a cycle for the                for each line takes slot 1      at full rate
      line's delivery register, so              while slot 0 is delivered.
      a line fed in such beats gets
      half the rate.
L5    The plan updated g with e       serious   The gain is updated with e      correction run, with c          not run
      conj(x) and c with e conj(d).             conj(p), p = x c, and the       in all four quadrants
      With c rotated beyond 90                  correction with e conj(y),
      degrees the gain update                   y = x g.
      points against the error's
      gradient, and both loops
      diverge.
L6    A reset of one domain at its    serious   A copy register follows its     resets run at the minimum       not run
      minimum length clears a                   toggle in every cycle in which  lengths, in both phases of
      toggle on the same edge at                either domain is in reset and   clk_cfg, with both toggles at
      which the other side last                 in the first cycle of its own   1
      copies it, so the copy keeps              clock after the other domain's
      the old value and a false                 reset ends.
      request or response follows.
====  ==============================  ========  ==============================  ==============================  ==========

R1 is kept in the first table for its failing case, but its fix is no
longer the plan's. Holding both sides in reset answered R1 and caused L2
and L3, so each side now keeps its own state through the other domain's
reset, and L6 closes the edge case that remains.
