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
minimum reset lengths found one more. An independent reading of the RTL
against the specification, the placement runs and the latency testbench
found four more (L7 to L10). A comparison of the sign-off configurations,
the locked limits and the workload with the specification found three
more (L11 to L13), and the records of release 1.0 four more (L14 to L17).
A reading of the changed sections 6.4 and 8 of the specification against
the requirements alone, by a reviewer given nothing else, found eleven
(L18 to L28). A reading of the changed sections 7 and 8 of the
specification against the requirements alone, by a reviewer given
nothing else, found thirteen (L33 to L45). A reading of the pilot-only
tracking change (interface sections 5.2, 6.5, 6.6 and 7) and its ECO plan
(specification section 11 of release 1.3) against the requirements
alone, by a reviewer given nothing else and before the RTL change was
written, found six (L46 to L51). A reading of the plan of the 1.1 GHz
grade against the requirements, its locked limits and the released
records found five (G1 to G5). Each fix now stands in the Ruston-SLC
interface or the Ruston-SLC specification. A reading of the spare cells
of release 2.1 (specification section 13) against the other sections,
the implementation and the built layouts found five more (S1 to S5),
each now fixed.

The test column names the test or run that covers each finding, and the
status column gives its result. Section 6 gives the figures behind each
status and the runs that made them.

2. First review
===============

The findings of the first review are given below. Severity is serious
where the fault breaks a requirement and minor where it misleads the
design or its checks.

====  ==============================  ========  ==============================  ==============================  ==========
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ==========
R1    After a completed write,        serious   Replaced by the fixes of L2,    resets run                      pass
      rst_cfg_n alone clears the                L3 and L6. The first plan held
      request toggle, the core side             both sides of the crossing in
      sees it differ from its copy              reset while either domain was
      and replays the access, and               in reset.
      the slave answers a
      transaction that never came.
R2    Tones of one gain bank start    serious   The sequencer reserves every    hazards run, bit-exact          pass
      9 cycles apart (4 then 5): the            write-back edge and delays a    against the model; SRAM
      first tone's write-back and               start by one cycle when its     wrapper assertions
      the later tone's read fall on             read would meet one. At most
      one edge of a single-port                 one gain and one history macro
      macro.                                    is enabled in a cycle.
R3    dec_ready low for ten cycles    serious   Three-entry decision and        backpressure run                pass
      at full rate: started tones               report FIFOs in line_out, and
      overwrite each other in a                 a tone starts only with its
      one-entry output register.                output room reserved.
R4    A line with one credit left     serious   Two-beat skid buffer at the     ingress run                     pass
      gets a beat with both slots,              ingress, with eq_ready
      and the next beat is accepted             registered as room for two
      with nowhere to go.                       beats.
R5    A sync symbol with tones four   serious   A 12-bit tone index for each    sync run                        pass
      apart puts one sample in each             sample (rpt_tone), one sample
      report beat, so a line with               for each sync tone, and the
      one beat in eight runs at one             top packs a line's successive
      tone in eight cycles and the              samples into a beat.
      samples lose their tones.
R6    Four partitions' outputs        serious   Inputs on the partition's       track count (specification,     pass
      (about 464 wires) leave into              short west edge, outputs on     section 6.6); top global
      one 10 um channel with 364 M4             its short east edge, one        route with partition
      and M6 tracks, and only                   report sample for each tone,    abstracts, overflow read at
      vertical M7 crosses a                     and the east-west buses spread  both ends of each channel
      partition.                                over all channels and strips.
R7    A held correction update is     serious   A write of CORR discards every  correction run                  pass
      applied after software has                update held or in flight from
      written CORR, so the write is             tones that read the old value.
      lost.                                     A read returns the register
                                                without the held update.
R8    3 mW on all 96 macros is        serious   3 mW for each enabled macro,    IR runs with bump source        pass
      1.93 W/mm2 over the top and               at most two of twelve enabled   points; SRAM wrapper
      takes 1.6 to 3.3% of drop                 in a partition, so 0.5 mW on    assertions
      before any logic power.                   every instance. Each macro's
                                                clock is gated by its enable.
R9    Stripes of 9 um hold 35% of     serious   Stripes of about 5 um, a 24 um  floorplan and global placement  pass
      the free area but little                  logic column for the update     runs reporting the density of
      logic, which leaves the band              loop, and no region above 65%   each region, with overflow
      at 66 to 77%.                             at the floorplan.
R10   A partition path closed at      serious   10 ps hold margin at each       flat timing at FF with each     pass
      +2 ps reads -2 to -4 ps flat,             level, views written one        copy's parasitics, against the
      and a top path closed against             corner to a session without     top's run on the views
      a view that counts the port               set_driving_cell, and the top
      driver reads about -18 ps.                balanced to the routed views.
R11   Two designs that write c at P9  minor     A latency testbench watches     latency testbench; a mutant     pass
      and at P12 give the same port             the gain write strobes and      delaying the c write by four
      traces, so neither latency can            CORR and prints both figures.   cycles fails the bit-exact
      be measured at the ports.                                                 check
R12   The report merge's peak rate    minor     Text corrected: a line's peak   none needed                     ..
      was stated as one beat in                 is one beat in sixteen, and
      eight.                                    its share of one in eight is
                                                twice that.
R13   Macros are 56.8% of a           minor     The plan's figure is named      floorplan run comparing         pass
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

====  ==============================  ========  ==============================  ==============================  ===========
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ===========
L1    Data tones with loading 0 are   serious   A data tone with loading 0      loadings run                    pass
      decided as 0, so their error              updates neither its gain nor
      is the whole value, their                 the correction. Its gain is
      gain is driven to zero, and               written back unchanged.
      the next sync report of that
      tone is wrong.
L2    A core reset alone discarded    serious   The cfg side keeps its state    resets run                      pass
      an accepted AXI4-Lite                     through a core reset, answers
      request, so the master waited             an accepted transaction that
      for a response forever.                   has no response with SLVERR,
                                                and holds a response that is
                                                already valid.
L3    After a cfg reset alone, the    serious   The core side keeps an          resets run                      pass
      response of an access                     outstanding flag that only the
      started before it answers a               core reset clears, marks the
      new read with old data.                   access at a cfg reset, and
                                                drops its response.
L4    A beat with both slots on one   serious   A one-tone holding register     ingress run, same-line beats    pass
      line waits a cycle for the                for each line takes slot 1      at full rate
      line's delivery register, so              while slot 0 is delivered.
      a line fed in such beats gets
      half the rate.
L5    The plan updated g with e       serious   The gain is updated with e      correction run, with c          pass
      conj(x) and c with e conj(d).             conj(p), p = x c, and the       in all four quadrants
      With c rotated beyond 90                  correction with e conj(y),
      degrees the gain update                   y = x g.
      points against the error's
      gradient, and both loops
      diverge.
L6    A reset of one domain at its    serious   A copy register follows its     resets run at the minimum       pass
      minimum length clears a                   toggle in every cycle in which  lengths, in both phases of
      toggle on the same edge at                either domain is in reset and   clk_cfg, with both toggles at
      which the other side last                 in the first cycle of its own   1
      copies it, so the copy keeps              clock after the other domain's
      the old value and a false                 reset ends.
      request or response follows.
L7    A cfg reset caught on one       serious   The core side also loads its    top unit tests, reset test      pass
      clk_cfg edge only: the RTL's              copy of the request toggle in   with shortest pulses at every
      copy of the request toggle                the first cycle after the cfg   offset; resets run
      kept the old value, so the                reset ends (the rule of L6,
      last request was replayed                 which the first RTL missed).
      and the next read got its
      data.
L8    eq_ready and the AXI4-Lite      serious   A lead core reset clears the    top unit tests, reset test:     pass
      readies were registered one               readies, and the core logic     readies at 0 on every edge at
      cycle ahead, so a transfer                resets two cycles later. The    which the core logic is in
      was accepted on the edge at               cfg reset is the AXI4-Lite      reset
      which the core logic entered              interface's reset, so the
      reset.                                    master's valids are 0 then.
L9    dec_ready and rpt_ready drove   minor     Each merge drives its port      top unit tests with two         pass
      the merges' turn, fill and                from a head register, and the   head-reload fault cases;
      line-ready logic (up to 15                ready pin reaches only the      top placement
      cells, fanout 148), against               head enable and a copy
      the rule that every input is              register.
      captured next to its pin.
L10   A decision word that just       serious   One holding register per line   latency testbench on all        pass
      missed its merge phase held               in the decision merge takes     eight lines, seeds 1 and 2
      its line_out reservation                  the word when it appears.
      three cycles longer, so that
      line's starts slipped and the
      gain write-back took 15
      cycles on some lines.
L11   The IR configuration fed the    minor     The configuration's source      the top's ir check in its       pass
      top from bumps in columns                 points are generated from the   whole sign-off run
      32.4 um and rows 27.3 um                  specified pattern, VDD and VSS
      apart, while the                          each on a 50 um grid, offset
      specification gives each rail             by 25 um and centred on the
      a 50 um grid, so the top's IR             outline.
      check judged a denser pattern
      than the one specified.
L12   The workload held each line's   serious   The interface states the        arrival and row_wait runs,      pass       
      tones in the regular pairing              arrival condition for the full  tone interval per pattern
      only, so no run showed the                tone rate. The arrival run
      rate when the tones of one                then showed lines settling at
      gain row (t and t + 2048)                 five cycles a tone under
      arrive back to back and the               orders that meet it, and the
      later one waits for the                   sequencer now makes no start
      write-back.                               five cycles after the last
                                                one (commit e7ad577).
L13   The locked limits plan 48,000   minor     The specification's size        size check of each whole        pass
      and 28,000 cells, twice the               section gives the locked        sign-off run
      estimates of 24,000 and                   figures as ceilings at twice
      14,000, so the size check                 each level's estimate, since
      reads figures that the                    synthesis settings alone move
      specification did not give.               the count by about half.
L14   The release records gave the    minor     The floorplan check measures    floorplan check on the stitch   pass
      starting utilization as 52.2%,            the starting figure on the      stage's database of the build
      the floorplan stage's 2,850.5             stitch stage's database, cells  of commit d62be03: 56.1%
      um2 of cells before the scan              and taps over the core less     against 56 +/- 0.35%. It fails
      swap and the taps, and no                 the macros, and holds it to     with the taps removed (54.8%)
      check measured that figure.               56% within half a row of core   and on the floorplan stage's
                                                height (0.35 points).           database (52.2%).
L15   The partition views were        minor     The views read the sign-off     own-partition-ports: every      pass
      written from the layout flow's            command's own extraction of     port group flat against the
      extraction, while the top's               the routed partition, one       views, setup at SS, hold at FF
      sign-off run and flat timing              corner a session. The 36.2 ps
      read the partition through                was a comparison of two
      them and the hand-off record              different paths.
      named an early clock as the
      likely cause of a 36.2 ps gap.
L16   The top's margins were fixed    minor     Margins of 5.94 and 8.64 um     whole sign-off run of the top;  pass
      at 12 um before its contents              sized to hold their end-of-     floorplan, channel and scan
      were known, and at the end of             routing cells at 60%            checks; flow density reports
      routing they were 28% and 45%             (specification 6.4), with the
      full.                                     bump pattern generated anew.
L17   The top held 8,810 rebuffer     serious   The router's crosstalk cures,   make repeater-census on the     pass
      cells, 41.7% of its cells,                which no limit asks for, are    placed and routed top; whole
      spaced about 40 um apart on               off, and placement keeps none   sign-off run
      every layer, where slew and               of its mid-placement repairs
      delay need about one repeater             (run record Ruston-SLC top-
      in 150 to 260 um.                         level repeaters).
L18   Section 8 takes each enabled    serious   A project script analyses all   own check own-ir-pair, with     pass
      macro at 3 mW but spreads a               32 gain and history pairs at 3  12 mW on every macro as its
      partition's two enabled macros            mW, the ten others at the       failing case (run record
      over all twelve at 0.5 mW                 model's leakage, alone and in   Ruston-SLC IR with an enabled
      each, so two neighbours at 3              every partition of the top,     macro pair)
      mW each are never analysed.               flat too (specification 8.3,
                                                8.5). No share is exceeded, so
                                                the grid is unchanged.
L19   Section 8.5 gave a smaller      minor     The cause is the M9 straps'     IR runs with the M9 straps at   pass
      area and moved pads as the                phase to the partitions. The    three positions, the ir check
      cause of the rise at the                  straps now stand at a 10 um     of the whole sign-off run
      partition pins, but the pads              pitch from the die's centre,
      stand within 2.5 um of where              two under every bump pad
      they stood.                               (section 8.1).
L20   The region table gave 5.94,     minor     The text gives the drawn and    specification 6.4, layout       pass
      8.64 and 9.9 um, while the                the placed sizes.               figures
      placed layout has 5.952, 8.676
      and 9.888 um.
L21   The west margin's 5.83 um       minor     108 sites were laid out and     layout run with a 5.832 um      pass
      needs 108 sites, but 110 were             held 61.0%, over the 60% aim,   west margin
      drawn without a reason.                   so 110 stay, and the text says
                                                so.
L22   The contents and density        minor     The row height is stated, the   specification 6.4, flow         pass
      tables disagreed, the row                 densities come from the flow's  density reports
      height was not stated, and                reports, and release 1.0's
      release 1.0's larger contents             contents are explained by its
      contradicted the sentence on              repeaters.
      narrower margins.
L23   Section 8.5 said no margin      minor     The text gives every margin     M5 straps read from the routed  pass
      rail runs more than 4.5 um                strap and the longest rail      DEF
      from a strap, while the east              run, 3.2 um.
      margin's rows reach 6.6 um
      from the pair named.
L24   The pin table gave 189 east     minor     The text points to the          specification 6.4               pass
      and 100 west pins against                 interface's port list and
      64-bit and 96-bit streams,                splits the east edge into its
      with no breakdown.                        two streams.
L25   The outline is 2.0012 to 1      minor     The tolerance is derived (half  top layout fault cases          pass
      while an exact 2:1 outline                a pair of rows) and the top's
      exists on the same grids.                 layout check holds it, with a
                                                fault case one pair of rows
                                                taller.
L26   The IR figures of section 8.5   minor     Marked as estimates.            specification 8.5               pass
      rest on the estimated macro
      power but were not marked as
      estimates.
L27   Section 8.3 gave 1.93 W/mm2     minor     2.01 W/mm2 over the new area,   specification 8.3               pass
      from release 1.0's area and               and the wording corrected.
      called 288 mW the same power
      as 48 mW.
L28   The row channel 1/2 was said    minor     Contents, order and the rule's  specification 6.4               pass
      to carry the access bus, the              scope corrected.
      density table came before its
      sentence, and the capture rule
      named every input, clocks and
      resets too.
L29   Release 1.1 clocked the         serious   Margin and strip registers      own check own-boundary-clocks,  pass
      merges' registers up to                   hang on taps among them, and    with a partition tree slowed
      52.5 ps after the partition               the eco stage balances the      by about 70 ps as its failing
      registers that launch into                routed clock: the cell in       case
      them (clock skew 53.1 ps,                 front of each partition pin
      slew 51.3 ps), while section              and delay cells for the access
      7.2 has both sides of every               captures (section 7.2).
      boundary clocked together.
L30   The clk_cfg delay cells were    minor     The cells join the north strip  sign-off timing of the          pass
      legalized 67 um below the                 beside the pin, and their cost  crossing at SS and FF
      pin, so clk_cfg came out                  under the derates (20 ps at
      67 ps after clk_core at SS,               SS, 11 ps at FF) is stated in
      and their cost under the                  section 7.3.
      derates was not stated.
L31   The flow's extraction read the  serious   The top's routed stages take    make extraction-compare         pass
      top's clock 17.6 ps early on              OpenROAD's extraction of a
      average and 28.1 ps at the                DEF, which sign-off also runs,
      latest, so the top repaired               and hold is repaired to the
      hold to 12 ps and read setup              10 ps of section 7.4.
      about 18 ps too good.
L32   No decap cell stood in the      minor     Decap cells fill every gap of   make decap-figures, DRC and     pass
      free sites of either level.               four sites or more after        LVS of both whole sign-off
                                                routing (section 8.6).          runs
L33   The boundary limits of section  serious   The derivation is rewritten.    own-boundary-clocks at SS and   pass
      7.2 (10 ps on a class mean, 30            The limits bound the balance    FF, with u_line3's tree slowed
      ps on a path) were derived                of the levels' clocks, and      as its failing case at both
      from the hold margin, but the             hold on single paths is judged  corners; own-flat-timing at FF
      check runs at SS only and                 by each level's hold check and
      takes each register's worst               by flat timing at FF against
      setup path. A merges out path             the 10 ps margin (L34). The
      at +26.4 ps passes both limits            boundary check runs at SS and
      and loses 26.4 ps of hold.                FF and holds every launching
                                                and capturing pair to 30 ps as
                                                well as each class mean to 10
                                                ps.
L34   Section 7.2 lets a class mean   serious   One hold budget in section      own-flat-timing at FF against   pass
      take the whole 10 ps hold                 7.4: the 10 ps stands over the  10 ps, with 23 ps of hold
      margin, while section 7.4 also            8 ps uncertainty and covers     uncertainty as its failing
      books the step to flat timing             the flat step, the extraction   case; hold at FF in both whole
      (4 to 6 ps) and the extraction            and the clocks' balance. Flat   sign-off runs
      (0.9 ps) against it. Flat hold            timing at FF holds every path
      on eq_data[73] reads +2.8 ps              to the 10 ps margin, so the
      against +10.7 ps at the top,              sum is judged where it arises.
      and nothing was decided.
L35   Section 8.6 set 9.88 mW for     minor     Section 8.3 gives both totals   power check of the partition's  pass
      the pair against the 10.66 mW             from the partition's power      whole sign-off run,
      of sign-off without saying                table: cells 2.595 mW, with     own-ir-pair
      what either holds, so that 12             the model's 2.060 mW and 0.5
      x 0.5 mW read as the whole                mW on every macro for
      macro power gave 11.95 mW for             sign-off, or a pair at 3 mW
      the pair.                                 and ten macros at 128.9 uW.
L36   Sign-off's ir check puts 0.5    serious   The configuration stays.        own-ir-pair, with 12 mW on      pass
      mW on every macro, a sixth of             Section 8.3 names the pair      every macro as its failing
      the 3 mW that an enabled macro            analysis as the one that shows  case
      takes, so the run that gates              3 mW on each enabled macro
      sign-off does not apply that              within the shares, and the
      figure, and section 8.3 left              totals count the idle macros
      out the idle macros' 1.29 mW a            and the model's own power.
      partition.
L37   Section 8.5 put the top's       minor     Each table names its solver     ir check of the top's whole     pass
      worst drop at the partitions'             and run. Sign-off's 1.04% at    sign-off run, own-ir-pair
      pins (1.04%) and section 8.6              the partitions' pins is the
      in the margins, without naming            figure that signs off the top.
      the solver or the run of                  The top reads 0.29 point lower
      either table, and gave 0.29               as blocks and 0.195 point
      point as the top's fall in                lower flat.
      both analyses.
L38   The partition's 0.21% in the    minor     The partition's own sign-off    ir checks of both whole         pass
      total of section 8.5 matched              run in the clean build of       sign-off runs, own-ir-pair
      neither the script's 0.272%               release 1.2 (0.208%) is cited,
      nor OpenROAD's 0.204% of                  1.25% in total, and the pair's
      release 1.1, and no run was               0.272% gives 1.31%.
      cited.
L39   Section 7.2 gave the clock-pin  minor     The limit is 60 ps at every     own clock-slew check on the     pass
      slew at TT only and section               pin of the clock tree, at       routed layouts at SS, TT and
      7.1 did not state the limit,              every corner and in both        FF in both modes; clocks check
      while the tree must meet it at            modes, set by                   of both whole sign-off runs
      the slow corner.                          set_max_transition -clock_path
                                                60 in the func and shift
                                                constraints beside 150 ps on
                                                data. An own check
                                                (scripts/own/clock_slew.tcl)
                                                measures it at SS, TT and FF,
                                                since sign-off gives no figure
                                                at SS.
L40   The clk_cfg chain is sized on   minor     The eco stage sizes each cell   eco stage report at SS and FF;  pass
      placement estimates, and the              of the clk_cfg chain on the     sign-off timing of the
      routed arrivals lie 32 ps                 extracted clock at SS and FF,   crossing at SS and FF; make
      apart at SS, over half a                  to bring the larger of the two  ruston_slc-eco-case, in which
      cell's delay (about 13 ps).               corners' differences from       missing extraction rules must
                                                clk_core down most. The stage   stop the stage
                                                stops when the extraction
                                                fails, where it used to pass
                                                the route on untimed.
L41   Section 7.3 said that a delay   minor     The text splits the cost into   specification 7.3               pass
      of other cells would cost the             the derates' part, the same
      same under the derates, while             for every picosecond, and the
      the chain's 21 ps exceeds the             slews' part, about 3 ps at SS,
      18.4 ps that 5% gives.                    which depends on the cells.
L42   Release 1.1's merges out class  minor     The values are marked, and the  own-boundary-clocks on release  pass
      (+17.3 ps mean, +52.5 ps                  text says that the boundary     1.1's layout
      worst) was over both limits               script was written after
      with no comment.                          release 1.1.
L43   No timing figure of sections    minor     The figures are named as the    slack check of both whole       pass
      7.2 and 7.4 named its mode,               functional mode's, and the      sign-off runs, both modes at
      and no shift-mode figure was              shift mode's are added: hold    SS, TT and FF
      given.                                    at FF +10.7 ps (top) and +10.9
                                                ps (partition), setup at SS
                                                +900.1 ps and +7,421 ps.
L44   Section 8.2 analyses IR drop    minor     TT is the corner of sign-off's  specification 8.2               pass
      at TT with no reason, while               power check and of the macro
      the slow corner's 0.63 V makes            model. The figures scaled to
      the same current a larger                 0.63 V (0.34%, 1.28%, 1.62% in
      share of the supply.                      total) are given as estimates.
L45   Section 8.3 pointed to section  minor     References corrected.           specification 8.3               pass
      8.5 for the pair analysis and
      its 0.187%, which stand in
      section 8.6.
L46   The netlist patch assumed the   serious   The logic script traces each    ECO stage checks; rtl, equiv    pass
      polarity of the nets that it              cut net to its register or      and gatesim of the ECO's
      cuts: with update_p7's data               port and stops unless the       partition run; make equiv-eco
      mapped as NAND2(not sync,                 polarity is the one the cells
      loading is 0), the gated pin              assume (run record Ruston-SLC
      carries 'loading is 0', and               pilot-only tracking ECO). The
      the AND gives update = sync or            ECO'd netlist is compared with
      loading or po; a complemented             the patched RTL and the
      acc_rdata[16] would read po as            patched synthesized netlist,
      0.                                        and the patched testbench runs
                                                on both netlists.
L47   The timing targets named no     serious   The ECO sign-off took the       goals and slack checks of both  pass
      measure: on worst slack a miss            worst setup and hold slack of   ECO runs; ECO stage reports
      on a new path hides behind an             each level's whole sign-off
      unchanged worst path, and hold            run over both modes and all
      at SS and the shift mode were             three corners, against release
      left out.                                 1.2's recorded figures, and
                                                the ECO stage reported the
                                                paths through its new cells at
                                                both corners.
L48   Scan: the plan joined po's      minor     po takes its neighbour's scan   own-scan-shift on the ECO'd     pass
      clock, SI and QN but not SE,              enable and scan input (run      netlists of both levels;
      so a chain would load po's                record Ruston-SLC pilot-only    shift-mode slack
      functional data in shift; the             tracking ECO). The chain
      added flip-flop also flips the            lengths are recorded, and the
      chain's polarity, and no chain            scan shift script traces every
      record was updated.                       chain with its inversions. The
                                                project keeps no scan pattern
                                                set, so none is regenerated.
L49   Section 5.2 said that           minor     Section 5.2 says that po        pilot run of the patched        pass
      decisions, reports and the                decides only whether a data     testbench, against the patched
      error history do not depend on            tone updates, and that later    model
      po, which is false one symbol             results depend on it through
      later, through the gains and              those values.
      the correction.
L50   The placement rule was          minor     Each cell has an anchor by its  ECO stage; frozen and           pass
      undefined for cells whose pins            loads, the reset is taken from  placement checks of the ECO's
      all meet other new cells, and             the nearest buffered rst_n      partition run
      a cell on the reset net would             net, and each cell takes the
      sit at the centre of the whole            nearest site clear of other
      reset tree, possibly over a               wires within 6 um, then 20 um,
      macro.                                    or the stage stops (run record
                                                Ruston-SLC pilot-only tracking
                                                ECO).
L51   Rerouting the clock leaf net    minor     The frozen check holds the      frozen, clocks and slack        pass
      that po joins moves the                   tree's cells, places and        checks of the ECO's partition
      arrival of every sink on that             sinks, with po's clock pin the  run
      leaf, which the frozen clock              one exception. The leaf's new
      tree should not allow                     wiring is timed in the ECO
      unnoticed.                                stage and in sign-off.

====  ==============================  ========  ==============================  ==============================  ===========

R1 is kept in the first table for its failing case, but its fix is no
longer the plan's. Holding both sides in reset answered R1 and caused L2
and L3, so each side now keeps its own state through the other domain's
reset, and L6 closes the edge case that remains.

L33, L34, L39 and L40 each have a check. The boundary script runs at SS
and FF with a bound on every launching and capturing pair, flat timing
holds hold at FF to the 10 ps margin, an own script measures the clock
slew at every pin of the tree at each corner, and the eco stage sizes
the clk_cfg chain on the extracted clock at SS and FF. Each of these
checks passed at both grades in the development build of commit efc59f2
and again in the clean build of commit 26536cb, the release run of
release 2.0, whose final DEFs are byte for byte those of the development
build.

4. Review of the 1.1 GHz grade
==============================

The plan of the 1.1 GHz grade (specification section 12) was read once
against the requirements, its locked limits and the released records.
The reading found the faults below in a first draft at 1.2 GHz
(0.833 ns, clk_cfg at 600 MHz). The grade was then set at 1.1 GHz,
because at 1.2 GHz G3 and G5 together left no way to close the
partition within its outline and latencies.

====  ==============================  ========  ==============================  ==============================  ==============
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ==============
G1    Four stages added to the Dc     serious   The update must be applied by   tagged figures of the latency   pass
      path apply tone k's update at             the end of P12, which leaves    testbench (own-latency), with
      the end of cycle 13, after                three spare cycles              a copy whose update lands four
      tone k + 2 read c in its P5               (specification 9.2). The        cycles late as the failing
      (cycle 13). The bit-exact                 latency testbench measures      case
      check fails, while the latency            each tagged tone: decision to
      figure still prints 4, because            the write of c (at most 5), to
      it pairs the write with tone k            tone k + 2's read (at most 8),
      + 3's read.                               and the read's margin over the
                                                write (at least 1).
G2    The write moved to P11 with     serious   A P11 write needs the start     none while the write stays at   not applicable
      the rules derived for P10:                rules and the edge table        P10; the hazards run of the
      starts at 0, 6 and 10 put tone            derived again, with hazard      top-level testbench stands
      3's P1 read on tone 1's P11               tests, before the RTL changes.
      write. With the delay moved to            No spare cycle is used, so the
      10 but the ban on a spacing of            write stays at P10 under the
      5 kept, a backlog locks at 6              rules of specification 3.4
      cycles a tone.                            (specification 12.4).
G3    dec_ready to the decision       serious   The ready paths are named as a  ready_paths group of flat       pass
      head: 264.8 ps inside, +66.4              class closed by structure and   timing at both grades
      ps at 1.0 GHz. At 0.833 ns                placement, since a registered   (own-flat-timing); the
      with a 55% budget about -9 ps             ready would change the merges'  backpressure run if the
      on the views and -16 ps flat,             slot rules (specification       structure changes
      and at 0.909 ns about +25 ps.             12.4).
G4    One GDS, two partition runs:    serious   Each top configuration names    report key of the slc_line      pass
      if ruston_slc_1100 reads                  its own grade's partition       macro in each top
      slc_line's report, its levels             report in its slc_line macro    configuration; both grades'
      check and partition power pass            entry (specification 12.2).     top runs, with the report that
      on a partition run never                                                  each read
      judged at its clock, with
      about 15% less partition power
      in its IR.
G5    The outline is 25.5 um2 under   serious   One die, its outline and 56%    floorplan check at 56% on the   pass
      the 14,250 um2 goal and a row             are kept. Paths are cut by      rebuilt die; cell area at the
      costs 69 um2. A start at                  restructuring, stage moves,     start of placement against
      56.11% leaves about 13 um2                threshold voltage and           release 1.3
      (some 36 flops) within the                placement first, and spare
      floorplan check, and one added            cycles only as G1 and G2 allow
      update stage uses it all.                 (specification 12.3 and 12.4).
====  ==============================  ========  ==============================  ==============================  ==============

The statuses are those of the clean build of commit 26536cb, the
release run, in which all four configurations gave SIGNOFF PASS and
every own check passed at both grades. Its figures equal those of the
development build of commit efc59f2, which the results below cite. In
the development build G4 could not yet pass, because each partition run
failed its record check alone, before runs/signoff.csv held the
release's rows, and the top's levels check reads that verdict.

Minor points of the same reading were fixed in the specification
(section 12.1) without a row. The func and shift constraints both set
the 150 ps data slew limit, the periods are written as 0.909 and
1.818 ns exactly, the power workload runs at the grade's period, and
the clock tree is built with a few ps in hand under 60 ps at SS.

5. Review of the spare cells
============================

Section 13 of the specification (spare cells of release 2.1) was read
against its other sections, the Ruston-SLC architecture plan (section
11), the flow and check scripts that it names and the built layouts of
both levels. The findings below were each shown on the built layout, on
a case made from it, or on the kit's Liberty. Each is fixed, and the
census fails first on the cases of S1 and S2.

====  ==============================  ========  ==============================  ==============================  ==============
ID    Failing case                    Severity  Fix                             Planned test                    Status
====  ==============================  ========  ==============================  ==============================  ==============
S1    The census holds each spare     minor     The census holds every spare    own-spares, with                pass
      to the recipe only. With the              master to the rule itself: RVT  tests/cases/spare_slvt_xor.sed
      recipe and the routed                     or LVT and never SLVT, and the  applied to the recipe and the
      partition both changed to put             smallest drive of its function  routed partition as a failing
      every spare XOR2 on                       (x1, BUFx2 for the buffer),     case
      XOR2x1_ASAP7_75t_SL, 17 SLVT              whatever the recipe names.
      spares pass every item, and
      the SLVT share check passes
      too, against the rule that no
      spare is SLVT.
S2    A spare flop on a gated clock   minor     The census traces a spare       own-spares, with the case       pass
      passes the census, because it             flop's clock through buffers    spare_gated_clock.sed of
      traces the clock through                  and inverters only and fails    tests/cases as its failing
      clock gates. With the clock               at a clock gate, since section  case
      pin of spare_s1a_ff0 moved                13.5 puts every spare clock
      behind u_apply.u_gate_p3, a               pin on its domain's clock net
      stage gate that opens one                 before the tree.
      cycle in four, every item
      passes.
S3    Section 13.5 says that with     minor     The text gives the narrower     specification 13.5              pass
      NAND2 and AND5 inputs on                  gates that each gate offers as
      TIEHI and the rest on TIELO,              tied, and says that a fix
      a gate of which a fix uses                moves an unused input to the
      fewer inputs acts as the                  other tie where the narrower
      narrower gate. OAI22x1 is                 gate needs it (B1 of oai0 to
      !((A1+A2)(B1+B2)): with B1                TIEHI for a NOR2, A2 of ao0 to
      and B2 low, oai0 used as a                TIEHI for an OR2).
      NOR2 or an inverter gives 1
      for every input, and AO21
      used as an OR2 of A1 and B
      gives B alone.
S4    Section 6.4 holds each top      minor     Section 13.4 gives the          the top's final density report  pass
      margin to 60% at the end of               margins' routed density with
      routing, while section 13.4               spares, and section 6.4 says
      adds clusters to margins that             whether its 60% still binds or
      release 2.0 left at 62.6% and             is only the sizing aim of
      60.8%. The routed top with                release 1.1.
      spares reads 62.5% (west) and
      63.2% (east), 2.2 points over
      the 61.0% that section 13.4's
      figures give for the east.
S5    Section 2.4, edited for the     minor     Section 2.4 gives the chains    scan shift on netlists of the   pass
      spares, still gives the                   as stitched by location, with   final DEFs (own-scan-shift)
      partition four chains of                  their lengths, and section
      equal length within one flop.             13.5 gives each chain's share
      The routed partition's chains             of the spare flops.
      hold 515, 682, 371 and 402
      flops with spares, and
      release 2.0's held 507, 674,
      359 and 396.
====  ==============================  ========  ==============================  ==============================  ==============

The reading also confirmed the rules that hold. The starting figure
stays 56.30% on the stitch stage's database, the floorplan check gives
the spare area its own line and reads the placed band at 64.87%, every
chain keeps its parity with the spare flops, the placed partition with
spares is proved equal to the RTL, and the reset check passes on the
routed netlists. Points that no case showed have no row.

6. Results
==========

The figures behind each status are given below. The testbench runs are
those of the top-level testbench (ten runs, all passing in the simulator
and in the four-state simulator), the latency testbench and the top's own
unit tests.

====  ==========================================================================
ID    Figures and runs
====  ==========================================================================
R1    resets run at seeds 1 and 2: 26 transactions answered with SLVERR in the
      core-reset sweep, no response without a request
R2    hazards run; spacing 9 delayed by one cycle, 4 then 5 runs as 4 then 6,
      a repeated gain row starts 10 cycles later (partition smoke test); the
      per-macro and per-table assertions fire on a sequencer without the
      spacing rule
R3    backpressure run with dec_ready and rpt_ready low at random for 1 to 40
      cycles; every decision and sample counted
R4    ingress run, and 2,000 same-line beats at one beat per cycle in the top
      unit tests
R5    sync run with spacings 1, 2, 3, 4 and 7 and a repeated index; tone
      interval 4,000 millicycles
R6    placed top: band-facing channels use at most 31% of their M4 and M6
      tracks at mid-column and 55% at the channel ends; routed top: global
      route with no overflow, detailed route with no violation
R7    correction run
R8    clean build of commit d62be03: partition static IR 0.20% (VDD) and
      0.18% (VSS) against 0.5%; top static IR with bump sources 1.00% (VDD)
      and 1.05% (VSS) against 1.5%, estimates on the fakeram model
R9    placed partition in the clean build of commit d62be03: band 62%,
      column 60%, stripes 49 to 52%
R10   flat timing of the routed top with each partition copy's own
      parasitics in the clean build of commit d62be03: hold +10.4 ps at FF
      flat and on the views, +10.9 ps in the partition alone; setup +48.9 ps
      at SS flat against +66.4 ps on the views and +49.2 ps in the partition
      alone
R11   latency testbench: gain write-back 13 cycles, correction loop 4 cycles
      (tone k's correction write to tone k+2's read), on every line; in the
      clean build of commit d62be03 over 12,000 write-backs and 11,316 loops
R13   placed partition: logic-area utilization 55.8% at the floorplan; in the
      clean build of commit d62be03 58.9% placed and sign-off utilisation_pct
      84.5% routed
L1    loadings run: many loading-0 data symbols leave gain and correction
      unchanged, then a sync symbol updates them
L2    resets run and top unit tests: one response for every accepted
      transaction across a core reset, SLVERR when it was in flight
L3    resets run and top unit tests: no stale data after a cfg reset
L4    ingress run and top unit tests: same-line beats at one beat per cycle
L5    correction and loadings runs with c in all four quadrants; unit tests of
      the update with c in every quadrant
L6    top unit tests with reset pulses caught on one edge, at 28 offsets of a
      read and of a write
L11   the top's ir check in the whole sign-off run of the clean build of
      commit d62be03, with the source points of the specified pattern:
      1.00% (VDD, at u_line0's supply pins) and 1.05% (VSS, at u_line2's)
      against 1.5%, with the margins at 0.55% and 0.63%
L12   arrival and row_wait runs at seeds 1 to 12 (run record Ruston-SLC
      arrival rate). Before commit e7ad577 the regular pairing held 4,000
      millicycles and shuffled orders that meet the arrival rules settled at
      up to 5,008 on the slowest line, so the arrival run failed. With it the
      regular, shuffled and spacing3 patterns hold 4,000 on every line at
      every seed, spacing2 reads 4,500 and back_to_back 7,005 to 7,012, both
      outside the rules. Both runs pass in Verilator and no result is lost.
      The arrival run is in the bench check of both levels, and on the
      partition it is the only run that fails without the new term. In the
      clean build of commit d62be03 the bench check of both levels ran it
      and passed, and the gate-level check ran both runs on the synthesized
      and routed netlists of each level and passed.
L13   whole sign-off runs of the clean build of commit d62be03: 21,870
      synthesized cells in slc_line and 10,497 in ruston_slc, of which the
      size check counts 21,865 and 10,495 against bars of 72,000 and 42,000
L14   floorplan check (make own-floorplan) in the clean build of release 1.1:
      starting utilization 56.11% (3,065.0 um2 in 5,462.5 um2) against 56 +/-
      0.35%, placed 58.9%, routed 60.6%; the case without taps reads 54.76% and
      fails
L15   own-partition-ports on release 1.0's top with the old and the new views:
      largest difference 9.0 ps before (rst_n setup) and 0.5 ps after, scan_out
      explained; in the clean build of release 1.1 every group within 2.2 ps or
      1%, scan_out explained (run record Ruston-SLC partition views against flat
      timing)
L16   clean build of release 1.1: outline 536.004 x 267.84 um (143,563 um2),
      end-of-routing densities 58.4% (west) and 58.7% (east), channels 9.864 to
      9.936 um, scan chains traced, top SIGNOFF PASS with IR 1.19% against 1.5%
L17   make repeater-census: 10,581 repeaters (1,174.0 um2) in release 1.0's
      routed top, 4,065 (544.9 um2) in release 1.1's; placed cells 21,114 to
      14,616
L18   make own-ir-pair on the routed layouts of release 1.1 (commit 1e77c2c),
      worst pair gain macro 0 with history macro 2 in every partition:
      partition alone 0.272% against 0.5% (0.187% at the pair's pins), top
      0.974% against 1.5%, sum 1.246% and top flat 0.993% against 2.0%; with
      3 mW on all 96 macros 0.272%, 1.221%, 1.493% and 1.180%; the case with
      12 mW on every macro fails at 0.749% and 3.362%
L21   top_route_13 with a 5.832 um west margin: 61.0% at the end of routing,
      against 58.4% with 5.94 um (run record Ruston-SLC top-level outline)
L25   top layout fault cases: the outline one pair of rows taller is caught; the
      layout passes with its height 0.162 um under half its width
L33   own-boundary-clocks on the build of commit d0899b8, which holds release
      1.2's layout: every class within 10 ps on the mean and 30 ps on a path at
      SS, merges out +3.2 ps mean and +26.4 ps worst. The script then had no run
      at FF and no limit on a single path. Since commit 92fff71 it runs at SS
      and FF with 30 ps on every launching and capturing pair. The first top
      built at 1.1 GHz, before commit c3036c8, failed it at SS (access in -48.5
      ps, access out +50.9 ps, credits +42.8 ps). In the development build of
      commit efc59f2 it passed at both grades: class means -2.9 to +5.0 ps at SS
      and -5.3 to +5.3 ps at FF, worst pairs +12.6 ps at SS (merges out) and
      +18.2 ps at FF (reset in), and its case with u_line3's tree slowed failed
      at both corners (run record Ruston-SLC 1.1 GHz hold)
L34   whole sign-off runs of the clean build of release 1.2: hold at FF +10.7 ps
      at the top and +10.9 ps in the partition; own-flat-timing on the build of
      commit d0899b8: +2.8 ps on eq_data[73] to u_ingress.entry_data[1][73], so
      the step to flat timing took 7.9 ps of the 10 ps margin. Since commit
      92fff71 own-flat-timing holds hold at FF to 10 ps on every path, and its
      case with 23 ps of hold uncertainty (tests/cases/flat_timing_hold.sdc)
      fails. In the development build of commit efc59f2, at both grades, flat
      hold at FF read +12.1 ps, +12.1 ps on the views and +12.8 ps in the
      partition alone, the whole sign-off runs read hold at FF of +12.1 ps at
      the top and +12.8 ps in the partition, and the case failed (run record
      Ruston-SLC 1.1 GHz hold)
L35   power check of the partition's whole sign-off run in the clean build of
      release 1.2: 10.66 mW, of which 2.595 mW in the cells, 2.060 mW the twelve
      macros' model power and 6.0 mW added by the configuration; the pair case
      is 2 x 3 + 10 x 0.1289 + 2.595 = 9.88 mW
L36   make own-ir-pair on the build of commit d0899b8: partition alone 0.272%
      against 0.5%, top 0.682% against 1.5%, sum 0.954% and top flat 0.798%
      against 2.0%; the case with 12 mW on every macro fails at 0.749% in the
      partition and 2.714% at the top
L37   ir check of the top's whole sign-off run in the clean build of release
      1.2: 1.02% (VDD, u_line4) and 1.04% (VSS, u_line3) at the partitions'
      supply pins against 1.5%; make own-ir-pair: 0.974% to 0.682% as blocks and
      0.993% to 0.798% flat from release 1.1 to 1.2
L38   ir check of the partition's whole sign-off run in the clean build of
      release 1.2: 0.208% (VDD, at clkbuf_0_clk_core) and 0.180% (VSS) against
      0.5%; totals 1.04 + 0.208 = 1.25% and 1.04 + 0.272 = 1.31% against 2.0%
L39   clean build of release 1.2: sign-off's clocks check at TT 20.8 ps at the
      top and 35.8 ps in the partition at the registers' clock pins; the
      partition's tree 60.8 ps at SS on sign-off's extraction, two buffer inputs
      over 60 ps. The func and shift constraints of both grades set -clock_path
      60 ps and 150 ps on data (commit 6d80b09). own-clock-slew in the
      development build of commit efc59f2, at both grades and in both modes, at
      every pin of the clock network: partition 45.6, 38.2 and 36.1 ps at SS, TT
      and FF (2,340 pins), top 51.9, 43.1 and 41.2 ps (3,336 pins), flat the
      same as the top (22,048 pins); its case with every leaf of the partition's
      tree swapped for HB1xp67 failed at 480.1 ps. Sign-off's clocks check of
      that build: 18.0 ps at the top and 35.0 ps in the partition at TT. Release
      1.3's top had read 86 ps at SS, and the first top at 1.1 GHz 165.9 ps at a
      trunk buffer's input (run record Ruston-SLC 1.1 GHz top clock tree)
L40   clock tree stage of the clean build of release 1.2: 14 cells, clk_cfg
      419.7 ps against clk_core 410.3 ps on placement estimates; sign-off's
      clocks check of release 1.2: 416.4 against 384.4 ps at SS; worst crossing
      setup +224.1 ps at SS and hold +14.5 ps at FF. In the development build of
      commit efc59f2 the eco stage read clk_cfg against clk_core at +27.1 ps
      (SS) and +3.3 ps (FF) on the routed clock, and at +7.8 and -8.5 ps after
      sizing the chain's 17 cells on the extracted clock; sign-off's clock
      arrivals: 462.2 against 454.4 ps at SS (+7.8 ps) and 269.3 against 277.7
      ps at FF (-8.4 ps); the slack checks of both grades' top runs passed in
      both modes; make ruston_slc-eco-case stopped on the failed extraction and
      wrote no 9_eco.odb
L41   table of section 7.3: half spreads of 21.5 and 20.5 ps at SS against 18.4
      and 17.3 ps from 5% of the nominal delay
L42   boundary figures of release 1.1 in the clock tree record (top_route_14):
      merges out +17.3 ps mean, +52.5 ps worst
L43   slack checks of the whole sign-off runs of the clean build of release 1.2,
      shift mode: hold at FF +10.7 ps (top) and +10.9 ps (partition), setup at
      SS +900.1 ps (top, rst_core_n) and +7,421 ps (partition)
L44   arithmetic on release 1.2's figures, no run at 0.63 V: 0.272 x 1.235 =
      0.34%, 1.04 x 1.235 = 1.28%, 1.62% in total
L45   specification 8.3
L46   make eco-logic-case: the logic script stops on a netlist whose
      acc_rdata[16] is driven through a buffer ("acc_rdata[16] does not hold its
      value in true polarity"); in the clean build of release 1.3 the ECO
      configuration's rtl and equiv checks pass, the gate-level runs pass on the
      patched synthesized and the routed netlist; make equiv-eco in the clean
      build of commit fb67fba proves both ECO netlists equal to the patched RTL
      and ends not equivalent on the copy whose data-tone gate reads po in
      place of its complement
L47   goals of both ECO runs in the clean build of release 1.3: partition setup
      +49.0 ps and hold +10.9 ps against +49.2 and +10.9 ps, top +54.8 and +10.7
      ps against the same, over func and shift at SS, TT and FF; paths through
      the new cells +285.7 ps setup at SS and +48.3 ps hold at FF
L48   own-scan-shift on the ECO'd netlists: 4 chains of 466, 589, 476 and 405
      flip-flops in the partition and 9 chains of 18,340 at the top, each traced
      with its inversions; shift-mode hold +10.9 ps at FF
L49   pilot run of the patched testbench, which checks every decision, report,
      gain word and CORR value against the patched model in both ECO
      configurations
L50   ECO stage: every cell on a site within 6 um and five rows of its anchor;
      frozen check: cells moved 0, placement legal
L51   ECO stage and both ECO sign-off runs: clock slew at TT 35.8 ps in the
      partition, skew 18.9 ps against 18.8 ps, frozen clock tree with po's pin
      the one exception
G1    latency testbench at commit 1483635: correction_apply_cycles 2 (at most
      5), correction_read_cycles 6 (at most 8) and correction_read_margin_cycles
      4 (at least 1) over 11,316 tagged tones, correction_loop_cycles 4;
      own-latency's copy from tests/cases/correction_late.sed gives 6 and 0 on
      the tagged figures and fails, while correction_loop_cycles still reads 4.
      own-latency in the development build of commit efc59f2, at both grades:
      the same figures, gain write-back 13 cycles over 12,000 tones, and the
      late copy failed on the tagged figures
G2    no spare cycle used: the gain row is written at P10, and line_seq's start
      rules are those of release 1.2, since commit 6d80b09 changes only
      pilot-only tracking in the RTL; the hazards run stands as for R2
G3    make trial on the build of commit 6d80b09: ready paths +67.7 ps at
      placement (rpt_ready to u_rpt_merge.rpt_tone[8]); own-flat-timing on the
      first top at 1.1 GHz: +39.8 ps at SS. In the development build of commit
      efc59f2: +55.8 ps at 1.0 GHz and +14.8 ps at 1.1 GHz at SS (rpt_ready to
      u_rpt_merge.rpt_tone[35]), the worst flat path of each grade. The
      structure is unchanged, so no backpressure run was added
G4    signoff/ruston_slc.toml names build/signoff/slc_line/report.json and
      signoff/ruston_slc_1100.toml names build/signoff/slc_line_1100/report.json
      (commit 6d80b09). In the development build of commit efc59f2 each top run
      counted its partitions at its own grade's partition power (10.82 mW at 1.0
      GHz, 11.74 mW at 1.1 GHz), and its levels check read its own grade's
      report. That check failed in both top runs, because each partition report
      read FAIL on its record check alone. In the clean build of commit 26536cb
      (make signoff SIGNOFF_FLAGS=--record) the levels check passed in both top
      runs, each on its own grade's partition report
G5    floorplan check on the build of commit 6d80b09 and on the development
      build of commit efc59f2: starting utilization 56.30% (3,075.4 um2 in
      5,462.5 um2) against 56 +/- 0.35%, against release 1.3's 56.11% (3,065.0
      um2). In the development build, with the placement settings of commit
      837b1f5, 62.2% placed with the band at 64.9%, and 65.0% with the band at
      67.3% routed, reported only (specification 12.3)
S1    spare census on the routed partition of the development build of release
      2.1, with tests/cases/spare_slvt_xor.sed applied to the recipe and the
      DEF: SPARES PASS on all nine items with the 17 XOR2 spares on
      XOR2x1_ASAP7_75t_SL; SLVT check 31.9% (8,714 of 27,281 cells), PASS
S2    spare census on the same partition with tests/cases/spare_gated_clock.sed:
      SPARES PASS on all nine items, the report listing spare_s1a_ff0 on the
      gate's output net
S3    functions in the kit's SS Liberty: OAI22x1_ASAP7_75t_L
      (!A1 * !A2) + (!B1 * !B2), AO21x1_ASAP7_75t_L (A1 * A2) + (B)
S4    final density report of the routed top with spares: west margin 810.5 um2
      in 1,296.5 um2 (62.5%), east margin 1,275.4 um2 in 2,016.7 um2 (63.2%);
      59.2% and 59.6% at placement
S1    fixed: own-spares holds every spare master to RVT or LVT at the smallest
      drive of its function and fails on the case (18 offenders: the recipe
      row and 17 cells), make own-spares on the development build of commit
      aed81fd
S2    fixed: own-spares traces spare clocks through buffers and inverters only
      and fails on the case (spare_s1a_ff0 CLK behind u_apply.u_gate_p3.u_icg)
S3    fixed: specification 13.5 names the gates that act as narrower gates
      as tied, and what a fix moves for the OAI22, AO21 and AOI221
S4    fixed: specification 13.4 gives the margins at the end of routing with
      spares, 64.0% (west) and 62.4% (east) in the clean build of commit
      1ec0ecd, under 65%, and calls the 60% of section 6.4 the sizing
      aim, which release 2.0's west margin (62.6%) already exceeded
S5    fixed: specification 2.4 gives the partition's chains as one for each
      quarter of the width, without equal lengths
S5    scan shift on netlists written from the final DEFs with spares: chains
      of 515, 682, 371 and 402 flops in the partition (1,970) and 18,638 flops
      in the top's nine chains, every chain with its release 2.0 parity, PASS;
      release 2.0's run: 507, 674, 359 and 396 (1,936) and 18,340
====  ==========================================================================
