# Ruston-SLC

Ruston-SLC is the upstream slicer and error-capture block of an eight-port
vectored G.fast distribution-point chip, built on ASAP7 for 1.0 GHz. Eight
line partitions (`slc_line`, instances `u_line0` to `u_line7`) each take one
equalized tone every four cycles, apply the tone's tracking gain and the
line's complex correction, slice against the tone's loading (0 to 12 bits),
form the error against the decision or the sync-symbol probe pilot, and
update the gain and the correction. Each partition keeps its tables on twelve
`fakeram_256x64` macros. The top (`ruston_slc`) routes the equalizer stream to
the partitions, merges their decisions and error reports onto two output
streams and gives AXI4-Lite access to every register and table.

![Routed top level: eight partitions in two columns of four](runs/ruston_slc_routed.png)

**Status: release 1.3, the pilot-only tracking ECO, at commit `fb67fba`:
SIGNOFF PASS on all four configurations, and every own check passing.**
Release 1.3 adds STEP[16], pilot-only tracking, to every
line (interface, sections 5.2, 6.5 and 7). While it is set, only the
tones of sync symbols adapt a line's gains and correction. The change was
made as an ECO on release 1.2's routed layout (specification, section
11): eleven cells in each partition on sites that only decap and fill
held, no other cell moved, and 26 nets rerouted, with every other wire
held in place. The top keeps release 1.2's database byte for byte and is
signed off again with the ECO'd partition. One clean
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty
build folder rebuilt release 1.2 from the RTL to GDS, applied the ECO,
gave SIGNOFF PASS on all four configurations (`slc_line`,
`ruston_slc`, `slc_line_eco`, `ruston_slc_eco`), and passed every one of
the project's own checks on both designs, the equivalence tool's proofs
of both ECO netlists against the patched RTL included (exit 0 after
4,581 s at 8 threads). `make release` then gave SIGNOFF PASS on all
four in the same build (3,255 s). The figures below come from that
build (runs/signoff_summary.rst, runs/signoff.csv, runs/eco_pilot.rst)
unless a row names another run. Commit `fb67fba` differs from the first
build of release 1.3 (commit `cdaf384`, whose proof of the ECO'd netlist
ran out of its hour) only in how that proof is guided and in its failing
case, and its layouts and figures came out the same. The commits after
`fb67fba` change only records, documents and the order of the CI steps.

The ECO's figures against release 1.2 are given below.

| | Release 1.2 | Release 1.3 |
|---|---|---|
| Partition logic cells added / moved / removed | .. | 11 / 0 / 0 |
| Partition decap and fill cells taken out / put back | .. | 14 / 18 |
| Partition nets rerouted | .. | 26, exactly the nets the change touches |
| Partition setup at SS / hold at FF | +49.2 / +10.9 ps | +49.0 / +10.9 ps |
| Top setup at SS / hold at FF | +54.8 / +10.7 ps | +54.8 / +10.7 ps |
| Flat setup at SS / hold at FF | +48.9 / +2.8 ps | +48.7 / +2.8 ps |
| Partition scan chains | 466 / 589 / 475 / 405 | 466 / 589 / 476 / 405 |
| Top scan flops in 9 chains | 18,332 | 18,340 |
| Static IR, partition / top (estimate) | 0.21% / 1.04% | 0.21% / 1.04% |
| Enabled macro pair IR, partition / top / flat (estimate) | 0.272% / 0.682% / 0.798% | 0.272% / 0.682% / 0.798% |
| Partition power / block power at TT (estimate) | 10.656 / 92.12 mW | 10.658 / 92.14 mW |
| Partition cell area | 3,238.2 um2 | 3,239.5 um2 |

Releases 1.0 (commit `d62be03`), 1.1 (commit `1e77c2c`) and 1.2 (commit
`891f0f0`) stay buildable. Release 1.2's databases are also the start of
every ECO build, and `make signoff` at release 1.3 signs them off again
under their own configurations. Each release is built in a fresh clone
checked out at its commit, with an empty build folder, by `make signoff`
and then `make release`, as below. The copy of the top's limits in
releases 1.0 and 1.1 still holds the die-area goal of 148,800 um2, while
the locked limits now hold 143,600 um2, so the lock check of either
release now reports that difference and fails. Release 1.0's outline of
148,731 um2 is also over the new goal. Release 1.1's 143,563 um2 is
within it, and release 1.1 is judged against the current lock when the
locked limits are copied into `signoff/ruston_slc.limits.toml` after the
checkout, as commit `77d5ecd` does. Release 1.2 carries the current
limits.

    git clone REPOSITORY ruston-slc && cd ruston-slc
    git checkout 891f0f0          # or 1e77c2c, d62be03
    make signoff && make release

## Targets

The targets of the requirements are given below with the measured result and
the run that gave it, for the ECO'd design. Every figure is from the clean
build of release 1.3, from the ECO configurations' runs and the own checks
on the ECO'd design.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | +49.0 ps | +54.8 ps | whole sign-off runs |
| Hold at FF (margin 10 ps per level) | 0 ps | +10.9 ps | +10.7 ps | whole sign-off runs |
| Flat setup / hold across the hierarchy | 0 ps | .. | +48.7 ps SS / +2.8 ps FF | own check `own-flat-timing` |
| Boundary clock arrivals, by class | 10 ps mean, 30 ps worst | .. | within, worst mean -9.2 ps (access in) | own check `own-boundary-clocks` |
| Partition port groups, flat against views | 2 ps or 1% | .. | within 2.0 ps or 1%, scan_out explained | own check `own-partition-ports` |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Tone rate, any line order within the arrival rules | 4,000 millicycles | 4,000 | 4,000 | testbench `arrival` |
| Correction loop | 8 cycles | 4 | .. | latency testbench, all lines |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench, all lines |
| Static IR drop, worst rail (estimate) | 0.5% / 1.5% (2% in total) | 0.21% | 1.04% | whole sign-off runs |
| Static IR, enabled macro pair at 3 mW (estimate) | 0.5% / 1.5% (2% in total) | 0.272% | 0.682%, 0.798% flat | own check `own-ir-pair` |
| Clock pin slew at TT | 60 ps | 35.8 ps | 20.8 ps | whole sign-off runs |
| SLVT share of cells | 35% | 18.7% | 2.3% | own check `own-slvt` |
| Partition starting utilization | 56% +/- 0.35% | 56.1% (58.9% placed, 60.7% routed) | .. | floorplan check |
| Top margins at the end of routing | 60% aim, 65% limit | .. | 58.7% west, 57.7% east | flow density report |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | own check `own-channels` |
| Outline (die area goal) | 14,250 / 143,600 um2 | 14,224 um2 | 143,563 um2 | whole sign-off runs |
| No 256x128 macro | none | none | none | `check-no-256x128` |
| Cells (estimates 24,000 / 14,000 own) | ceilings 48,000 / 28,000 | 21,881 in the patched synthesized netlist, 24,660 placed | 10,497 synthesized, 14,396 placed | synthesis, sign-off |

The partition's starting utilization is measured as the specification
defines it, cells and taps after the scan swap on the database that
placement starts from, and the floorplan check holds it to 56% within half
a row of core height. Like fill, decap cells count in neither figure.
The locked cells figures are ceilings at twice each estimate
(specification, size section). The top's own logic synthesizes to about
10,500 cells, and the placed top holds 14,396, of which about 4,000 are
repeaters, clock and hold buffers (runs/ruston_slc_repeaters.rst).

The latencies are measured by the latency testbench on the macro write
strobes and the correction register of every line, since neither shows
exactly at the ports.

## What is closed and what is open

Closed:

- Release 1.3's ECO (specification, section 11; runs/eco_pilot.rst). The
  RTL, model and testbench changes are patches in `eco/pilot_only`, which
  make applies to copies in the build folder, so `rtl/` and `tb/` are those
  of release 1.2 and the lock check passes. One logic script makes the
  change on release 1.2's synthesized netlist and, as a layout stage, on
  its routed partition, and checks the polarity of every net it cuts. Each
  ECO configuration is generated from its base with the same locked
  limits. The partition's frozen table keeps placement, pins, pin order,
  outline and clock tree, with the new register's clock pin the one
  exception, and its goals hold cells moved and removed at 0, the ECO's
  logic cells under 40 (11), the nets rerouted at the 26 that the change
  touches, and setup and hold within 2 ps of release 1.2 with the 10 ps
  hold margin. The top's setup and hold goals hold the same bounds.
- The patched testbench's pilot run switches po in traffic, at symbol
  edges and against tones in flight, and checks every decision, report,
  gain word and CORR value against the patched model. It fails on the
  unpatched RTL (first error: STEP reads 0x00000c05 where 0x00010c05 is
  expected). Bench, coverage, mutants and the gate-level runs of both ECO
  configurations pass on the patched copies, and CI runs their lock,
  design and bench checks.
- Sign-off's equiv compares the ECO'd layout with release 1.2's
  synthesized netlist carrying the same change, and its rtl check compares
  it with the patched RTL. Both pass.
- The project's equivalence tool proves the ECO'd routed netlist and the
  patched synthesized netlist equal to the patched RTL (`make equiv-eco`,
  7.5 s each in the clean build), and finds the fault in a
  copy of the ECO'd netlist whose data-tone gate reads po in place of its
  complement (31.7 s). Neither synthesis run's own stages lead from the
  patched RTL to the ECO's netlists, since the patched RTL's synthesis
  builds the four e conj(y) multipliers otherwise; the proof is guided by
  release 1.2's stage netlists with the change written into each, which
  the tool uses as hints and does not believe (runs/eco_pilot.rst,
  section 3).
- Every own check ran again on the ECO'd design at both levels, and the
  hand-off views are built from it (runs/handoff_views.rst, section 8).
- The review of the changed interface sections and the ECO plan, read
  before the RTL patch was written, found six faults, all fixed (design
  review L46 to L51).
- RTL of both levels, pipelined for 1.0 GHz, with the rebank onto 96
  `fakeram_256x64` macros (rebank note). The RTL was frozen at commit
  `45a3c88`. One functional change followed, commit `e7ad577`: no tone
  starts five cycles after the last one (specification, section 10.7; run
  record "arrival rate"). Releases 1.1 and 1.2 changed no RTL, and release
  1.3 changes line_seq only through its patch in `eco/pilot_only`.
- Testbench of eleven runs, all passing at seeds 1 to 12
  (runs/bench_seeds.rst), a latency testbench, unit tests of the datapath,
  smoke tests of the partition and unit tests of the top. Coverage and
  mutants of both levels pass. The testbench is locked as released at 1.0.
- Both levels routed with no router violation and signed off whole in one
  clean build.
- The partition's starting utilization is checked as specified (56.1%),
  and the records that gave 52.2% are corrected (design review, L14).
- The partition's views are written from the sign-off extraction, and
  every port group agrees with flat timing within 2.0 ps or 1%
  (runs/partition_views.rst, design review L15).
- The top's outline is derived from its contents (specification, section
  6.4): margins of 5.94 and 8.64 um, 3.5% less area than release 1.0, the
  bump pattern regenerated (runs/ruston_slc_outline.rst, L16).
- The top's repeaters are cut at their cause, the router's crosstalk cures
  and repairs kept from mid-placement: 10,581 to 4,065 in release 1.1
  (runs/ruston_slc_repeaters.rst, L17).
- Two enabled macros at 3 mW each are analysed for static IR, all 32 gain
  and history pairs in the partition and the worst in every partition of
  the top, flat too: 0.272%, 0.682% and 0.798% against shares of 0.5%,
  1.5% and 2.0% (runs/ir_enabled_pair.rst, L18).
- The partitions' supply pins are traced to the M9 straps' phase. M9 now
  stands at a 10 um pitch from the die's centre, two straps under every
  bump pad, and the pins drop 1.04% against 1.19% in release 1.1
  (runs/ruston_slc_ir.rst, section 5, L19).
- The top's clock tree is balanced to the partitions as the specification
  describes it. The margins' and the north strip's registers hang on taps
  among them, and the eco stage balances the routed clock at the partition
  pins and at the access bus captures. Every class of boundary paths is
  clocked within its limits (runs/ruston_slc_clock_tree.rst, L29), and the
  clk_cfg delay cells stand beside the pin (L30).
- The top's routed stages extract as sign-off does and repair hold to the
  specified 10 ps margin (runs/ruston_slc_extraction.rst, L31).
- Decap cells fill every gap of four sites or more at both levels, 381 pF
  in the block (runs/decap.rst, L32).
- The project's own checks: scan shift through every chain of both levels,
  four-state reset check, SLVT share, floorplan with starting utilization
  and region density, channel widths, both latencies, flat timing across
  the hierarchy, partition port groups flat against the views, clock
  arrivals at both ends of every boundary path, static IR with an enabled
  gain and history macro pair at 3 mW in every partition, and the macro
  check. Each fails on its case in `tests/cases/` first.
- Hand-off views built by `make handoff` on the sign-off runs' extraction
  and checked at SS, TT and FF (runs/handoff_views.rst).

Open, or resting on estimates:

- The top's ECO configuration has no frozen table. The top's DEF is
  release 1.2's byte for byte, and the frozen check refuses a start that
  equals the final layout, so `make eco-top-unchanged` compares the two
  files instead, which holds every kind that the table would have named.
- Sign-off's equiv takes as its reference release 1.2's synthesized
  netlist with the change applied, not a fresh synthesis of the patched
  RTL: with the fresh synthesis, whose e conj(y) multipliers are built
  differently, the check left 98 registers undecided (runs/eco_pilot.rst,
  section 3).
- The hints of the ECO's equivalence proof describe this change alone:
  `tools/eco_stages.py` writes it into release 1.2's stage netlists a
  second time, beside the logic script, so another ECO needs its own
  description there. A fault in it can only leave the proof open.
- The pilot run keeps sg and sc unchanged in its in-flight STEP writes, so
  the rule that each of them follows the bounds of interface section 7 on
  its own is not exercised, and a tone taken in the clk_cfg cycle between
  the write's bvalid and its handshake is treated as free to take either
  value.
- The top's eco stage passes the route on unchanged when its extraction
  fails. The base scripts are frozen in this release, so this stays as it
  is.
- A reading of the changed sections 7 and 8 of the specification against
  the requirements found thirteen faults (design review L33 to L45). Nine
  are fixed in the text. Four stay open: the boundary check runs at SS
  only and bounds class means, so hold on single boundary paths rests on
  flat timing at FF (L33); the 10 ps hold margin must also cover the step
  to flat timing, which took 7.9 ps of it on the top's input ports (L34);
  the sign-off judges clock-pin slew at TT, and two of the partition's
  clock-buffer inputs read 60.6 and 60.8 ps at SS (L39); and the clk_cfg
  delay cells are sized on placement estimates, so clk_cfg reaches its
  registers 32 ps after clk_core at SS, with the crossing still met by
  +224.1 ps of setup and +14.5 ps of hold (L40).
- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box (the kit has no layout for it). ASAP7 has no antenna
  rules. The sign-off DRC checks a sample of windows at both levels.
- Flat hold at FF reads +2.8 ps on the input eq_data[73], where the top's
  own run reads +10.7 ps at worst. Flat timing counts that port's budget
  from a partition register, which the top's registers follow by about
  45 ps at FF with the derates. The figure passes, but lies under the
  10 ps margin of each level (specification, section 7.4).
- The access bus into the partitions is the boundary class nearest its
  limit, at a mean of -9.2 ps against 10 ps. The eco stage balances only
  the captures of the bus out of the partitions.
- The tree builder's result moves by tens of picoseconds with small
  changes to its sinks (a first integration run read 96.4 ps of skew), so
  the eco stage corrects it on the routed clock, at SS only.
- The router's power-grid solver, which the enabled-pair check uses, read
  the top 0.12 point under OpenROAD's on release 1.1's layouts (0.974%
  against 1.096%), because OpenROAD draws each partition's current at its
  centre (specification, section 8.5).
- The decap cells lower only the dynamic drop, which no check analyses, so
  their benefit is not measured.
- The router's timer follows the full adder's arc from CON to SN, which the
  sign-off timer and the model writer leave out; the hand-off comparison
  now leaves it out too (runs/handoff_views.rst, section 6).
- The hand-off views carry no scan chain order of their own, no Liberty
  model of shift mode, and one SPEF, since the kit has one set of
  extraction rules. The model comparison is at ideal input slew and a
  10 fF load.
- The top's synthesis takes the partition as a black box without its timing
  view, so top paths into the partitions are first timed at placement.
- Commit `5d07871`'s message says that all ten runs passed at seeds 1 to 12;
  only five had been run at those seeds then. runs/bench_seeds.rst holds
  the run of every run at seeds 1 to 12.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lock, design and bench checks of both ECO configurations
on the patched copies, the unit, smoke, top and latency tests, the partition's flow
through placement with its floorplan and scan checks, the equivalence proof of
that placed netlist against the RTL, the early sign-off run of both levels and
the macro check. The two ECO bench runs, which spend about six minutes
each compiling the patched testbench, run in the background beside the
base benches and the mutants. CI took 1,015 s on a clean clone with an
empty HOME at commit 58cce13 (its tree run as commit 6e5f26a), against
1,744 s with the runs one after another at commit 6b3a371.

`make signoff` rebuilds both levels of release 1.2 from RTL to GDS,
applies the ECO (`make eco-layout`: the patched sources, the patched
synthesized netlist, the ECO layout stage, the ECO'd partition's views and
GDS and the top's stream), runs the sign-off command whole on each level
of both designs, then the project's own checks (`make
own-signoff`: scan shift through every chain, a four-state reset simulation,
SLVT share, utilization and region density, channel widths, both latencies,
flat timing across the hierarchy, the partition port groups flat against
the views, the clock arrivals at both ends of every boundary path, static
IR with an enabled macro pair and the macro check), the hand-off views,
the cell breakdown, the repeater census, the decap figures, the comparison
of the flow's extraction with sign-off's and the routed pictures. The own
checks run a second time on the ECO'd design (`make eco-own-signoff`),
beside the ECO's own: the logic script's refusal of a complemented
register, the removed cells named in the configuration, the top's DEF
unchanged, and the equivalence proofs of both ECO netlists with their
failing case. The hand-off
views are those of the ECO'd design. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. `make release` then runs the release bars on all four
configurations.

`make eco-handoff` writes the views of the ECO'd top into `build/handoff`
(`make handoff` those of release 1.2)
(integration notes, section on hand-off views):

| File | Content |
|---|---|
| `ruston_slc.gds` | merged GDS, partitions placed, fakeram as references |
| `ruston_slc.v`, `ruston_slc.pg.v` | hierarchical netlist as routed, without and with supplies |
| `slc_line.v`, `slc_line.pg.v` | partition netlist as routed |
| `ruston_slc.lef` | abstract: signal pins on their edges, VDD and VSS on M9 |
| `ruston_slc_{ss,tt,ff}.lib` | Liberty timing models of the top |
| `ruston_slc.spef`, `slc_line.spef` | parasitics of the sign-off runs' extraction |
| `ruston_slc.{func,shift}.{ss,tt,ff}.sdc` | standalone constraints, port budgets as numbers |

The project needs the machine's `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with the step each one runs. Open tools are used for
the rest: Verilator, OpenROAD, KLayout, ngspice with the ASAP7 PDK's
transistor models (decap figures) and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, tone sequencer, design review, integration notes, rebank note |
| `rtl/` | SystemVerilog of both levels (`common`, `line`, `top`) |
| `tb/` | top-level testbench, reference model and simulation models |
| `eco/` | the ECO's RTL, model and testbench patches, design files of the patched copies, and the ECO tables of each sign-off configuration |
| `tests/` | unit, smoke, top and latency tests, and bad inputs of the checks in `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift, and the partition's layout SDC) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages |
| `scripts/` | kit copy, floorplan check, bump sources and the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and `signoff.csv` |
| `tools/` | everything that names the team's four tools |
