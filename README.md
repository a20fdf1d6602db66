# Ruston-SLC

Ruston-SLC is the upstream slicer and error-capture block of an eight-port
vectored G.fast distribution-point chip, built on ASAP7. Eight line
partitions (`slc_line`, instances `u_line0` to `u_line7`) each take one
equalized tone every four cycles, apply the tone's tracking gain and the
line's complex correction, slice against the tone's loading (0 to 12 bits),
form the error against the decision or the sync-symbol probe pilot, and
update the gain and the correction. Each partition keeps its tables on twelve
`fakeram_256x64` macros. The top (`ruston_slc`) routes the equalizer stream to
the partitions, merges their decisions and error reports onto two output
streams and gives AXI4-Lite access to every register and table.

Release 2.3 is release 2.2's RTL laid out again, with layout stages that
restore two of the project's own targets that release 2.2's layout missed:
the partition's 10 ps hold margin and the boundary clock balance of the
reset class. The partition's eco stage reads its port budgets against the
register that sign-off takes and repairs hold to 12 ps, and the top's eco
stage puts a clock buffer in front of each register of the reset pipeline
that drives a partition (specification, sections 7.2 and 7.4). The top's
route stage, the clk_cfg chain and the final slew repair changed with them
(sections 7.3, 7.4 and 12.1; run record Ruston-SLC release 2.3 layout).

Release 2.2 repaired three faults of release 2.1's RTL and one of its
hand-off flow, with release 2.1's outlines, grades, spare cells and
sign-off configurations (specification, section 14).

- Reset port gates hold every valid and ready of a domain at 0 from
  shortly after its reset port falls until the logic behind them has been
  reset, so pulses of the published minimum lengths (3 clk_core, 2
  clk_cfg cycles) leave no response or ready from before the pulse.
- A partial CORR write in the cycle of a correction update keeps that
  update in the bytes that it leaves.
- A line at three samples takes its fourth before its turn, so report
  beats carry four samples (rpt_keep 1111).
- The hand-off Liberty models carry the adders' CON to SN arc, against a
  routed top timed with every arc of the kit.

The port gates need flops that clear asynchronously, which the spare
clusters do not hold, so release 2.2's repairs were a new layout and not
a metal-only change, and release 2.3 changes layout stages, so it is a new
layout too. No ECO script or patch was written for either. Every
partition keeps 17 spare clusters (289 cells, 35.7 um2) and the top 13
(221 cells, 27.3 um2) for later fixes (specification, section 13). One
layout of each level is built to the 1.1 GHz grade's constraints and
signed off at both grades, with the clocks below. clk_cfg is clk_core's
source divided by two at both grades.

| Clock | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|
| clk_core | 1.000 ns | 0.909 ns |
| clk_cfg | 2.000 ns | 1.818 ns |
| Scan shift, both clocks | 10.0 ns | 10.0 ns |

![Routed top level: eight partitions in two columns of four](runs/ruston_slc_routed.png)

The picture shows the routed top of release 2.3, and
runs/slc_line_routed.png the routed partition, with the spare cells
marked.

**Status: release 2.3's design with the current testbench, at commit `eb9d45a`: SIGNOFF PASS on all four configurations at both grades, in the whole runs and in the release runs, and every own check passed at both grades. signoff/pending lists no item, and sign-off's mutant checks leave no survivor.** Commit `eb9d45a` is release 2.3 (commit
`0684029`) with the top-level testbench that checks the port gates from
each fall of a reset port (specification, section 10.2). One clean build
from a fresh clone of commit `eb9d45a` with an empty build folder, with
the locked copies beside the clone from the start, ran `make signoff
SIGNOFF_FLAGS=--record`, which built both levels from the RTL to GDS, ran
the sign-off command whole on `slc_line`, `ruston_slc`, `slc_line_1100`
and `ruston_slc_1100` (SIGNOFF PASS on all four), the project's own
checks at both grades and the hand-off views, and exited 0 after
6,923 s. The four release runs, the commands of `make release`, gave
SIGNOFF PASS on all four in the same build; they were started by hand
beside the rest of `make signoff` as soon as the runs that each reads
were written. Its final DEFs and netlists are byte for byte those of the
clean build of commit `0684029`, and every figure below is the same in
both builds (run record Ruston-SLC sign-off with the port gate check,
runs/testbench_port_gates.rst; runs/release_2_3.rst,
runs/signoff_summary.rst, runs/signoff.csv) unless a row names another
run. The commits after `eb9d45a` change documents and records only.

## Targets

The targets are given below for each grade with the measured result and the
run that gave it. Setup is read at SS (0.63 V, 100 C) with 5% OCV and 30 ps
of setup uncertainty, hold at FF with 8 ps of hold uncertainty, against a
margin of 10 ps at each level and flat. Every figure is from the clean
build of commit `eb9d45a`, and equal in that of `0684029`: the whole sign-off runs of each configuration,
the own checks with `GRADE=1000` and `GRADE=1100`, and the layout reports
of the final stages.

| Target | Limit | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Setup, partition | 0 ps | +62.3 ps | +16.8 ps | `slc_line`, `slc_line_1100` |
| Setup, top | 0 ps | +83.0 ps | +42.1 ps | `ruston_slc`, `ruston_slc_1100` |
| Setup, flat | 0 ps | +76.6 ps | +35.5 ps | `own-flat-timing` |
| Hold at FF, partition | 10 ps margin, 0 ps sign-off | +14.0 ps | +14.0 ps | `slc_line`, `slc_line_1100` |
| Hold at FF, top | 10 ps | +12.0 ps | +12.0 ps | `ruston_slc`, `ruston_slc_1100` |
| Hold at FF, flat | 10 ps | +10.9 ps | +10.9 ps | `own-flat-timing` |
| Static IR at TT, partition (estimate) | 0.5% | 0.321% | 0.353% | `slc_line`, `slc_line_1100` |
| Static IR at TT, top (estimate) | 1.5% | 1.069% | 1.160% | `ruston_slc`, `ruston_slc_1100` |
| Static IR, enabled macro pair at 3 / 3.3 mW, partition / top / flat (estimate) | 0.5% / 1.5% / 2% | 0.340% / 0.597% / 0.632% | 0.373% / 0.655% / 0.694% | `own-ir-pair` |
| Power at TT, partition / top (estimate) | none | 10.94 / 94.59 mW | 11.87 / 102.71 mW | whole sign-off runs |
| Boundary clock arrivals, class means and worst path, SS and FF | 10 ps, 30 ps | every class within 5.5 ps (reset -4.9 ps at SS, -0.2 ps at FF); worst path +25.8 ps (reset, SS) | the same | `own-boundary-clocks` |
| clk_cfg mean arrival against clk_core, SS / FF | 10 ps | +7.8 / -8.6 ps | the same | top's eco stage report |
| Partition port groups, flat against views | 2 ps or 1% | 26 groups within, 1 explained | the same | `own-partition-ports` |
| Reset ports to gated outputs, SS | before the first edge after a minimum pulse | 0.59 ns (clk_core), 0.67 ns (clk_cfg), on release 2.2's layout, not measured on this one | the same | run record Ruston-SLC release 2.2 repairs, section 1 |

The grades share the layout and the RTL, so the figures below serve both.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Clock slew, every clock-network pin, SS / TT / FF, func and shift | 60 ps | 46.6 / 32.3 / 28.7 ps | 54.1 / 46.8 / 44.5 ps, flat the same | `own-clock-slew` |
| Data slew, every pin and corner | 150 ps | within | within | sign-off electrical check |
| SLVT share of cells, spares counted | 35% | 23.3% | 8.0% | `own-slvt` |
| Partition starting utilization | 56% +/- 0.35% | 56.11% (62.6% placed) | .. | `own-floorplan` |
| Partition regions at placement, spares counted | 65% | band 64.7%, column 63.1%, stripes 55.0 to 59.8% | .. | placement report, `own-floorplan` |
| Top margins at the end of routing | 60% aim, 65% | .. | 64.9% west, 62.5% east | top's density report |
| Channels between partitions | 10 um | .. | widest 9.936 um | `own-channels` |
| Outline (die area goal) | 14,250 / 143,600 um2 | 14,224 um2 | 143,563 um2 | whole sign-off runs |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench |
| Decision to tone k+2's read of the correction | 8 cycles | 6 | .. | latency testbench |
| Scan chains, spare flops included | every chain shifts | 4 chains, 1,970 flops | 9 chains, 18,638 flops, the port gates' 7 flops outside | `own-scan-shift` |
| Control outputs known after reset | all | 62 of 62, RTL, synthesized and routed netlists | .. | `own-reset-x` |
| Spare cells: masters, places, ties, open outputs, clocks, chains | all | 17 clusters, 289 cells, 35.7 um2 | 13 clusters, 221 cells, 27.3 um2 | `own-spares` |
| Band and column register to the nearest spare flop | 36 um | 33.91 um | .. | `own-spares` |
| Base layers of the final layout against a base layout | none differ | passes against itself | passes against itself | `own-base-layers` |
| No 256x128 macro | none | none | none | `check-no-256x128` |


## Release 2.3 against release 2.2

Release 2.2's figures are those of its clean build (commit `832a3d5`),
release 2.3's those of its clean build (commit `0684029`). Both carry the
same RTL and the same placed partition.

| Figure | 2.2, 1.0 GHz | 2.3, 1.0 GHz | 2.2, 1.1 GHz | 2.3, 1.1 GHz |
|---|---|---|---|---|
| Partition setup at SS / hold at FF | +76.2 / +9.5 ps | +62.3 / +14.0 ps | +25.0 / +9.5 ps | +16.8 / +14.0 ps |
| Top setup at SS / hold at FF | +68.5 / +11.2 ps | +83.0 / +12.0 ps | +27.6 / +11.2 ps | +42.1 / +12.0 ps |
| Flat setup at SS / hold at FF | +63.0 / +11.2 ps | +76.6 / +10.9 ps | +22.1 / +11.2 ps | +35.5 / +10.9 ps |
| Boundary reset class at SS / FF | +12.6 / +9.0 ps | -4.9 / -0.2 ps | the same | the same |
| clk_cfg against clk_core, SS / FF | +8.4 / -9.3 ps | +7.8 / -8.6 ps | the same | the same |
| Clock slew at SS, worst pin, partition / top | 46.7 / 48.4 ps | 46.6 / 54.1 ps | the same | the same |
| Static IR at TT, partition / top (estimate) | 0.321% / 1.066% | 0.321% / 1.069% | 0.353% / 1.157% | 0.353% / 1.160% |
| SLVT share, partition / top | 16.5% / 7.3% | 23.3% / 8.0% | the same | the same |
| Cell area, partition / top | 3,511.6 / 2,743.9 um2 | 3,518.0 / 2,895.3 um2 | the same | the same |
| Margins at the end of routing, west / east | 62.4% / 60.8% | 64.9% / 62.5% | the same | the same |
| Leakage at TT, partition / top (estimate) | 1.608 / 0.037 mW | 1.625 / 0.041 mW | the same | the same |
| Power at TT, partition / top (estimate) | 10.91 / 94.38 mW | 10.94 / 94.59 mW | 11.84 / 102.50 mW | 11.87 / 102.71 mW |

The partition's layout from the clock tree on is new, since the hold
repair to 12 ps starts in the tree stage, and its setup came out 8 to
14 ps lower with more SLVT cells. The top's cell area rose by 151 um2,
most of it in the tree stage, whose setup repair sized 6,201 cells up
against 2,189 in release 2.2, for setup 14.5 ps higher at both grades.

## What is closed and what is open

Closed:

- The partition's hold at FF meets its 10 ps margin again (+14.0 ps in
  sign-off, both grades, against +9.5 ps in release 2.2). The partition's
  eco stage reads its port budgets on the extracted tree against the
  register that sign-off takes at the fast corner, and repairs hold to
  12 ps, since its own extraction read an input 1.2 ps better than
  sign-off's (run record Ruston-SLC release 2.3 layout, section 1).
- Every class of the boundary clock check lies within 10 ps at SS and FF
  at both grades; the reset class reads -4.9 ps at SS and -0.2 ps at FF,
  against +12.6 and +9.0 ps in release 2.2. The top's eco stage puts a
  clock buffer in front of each register of the reset pipeline that
  drives a partition (section 2 of that record).
- The two targets that the first layout with these repairs missed, the
  west margin's density (65.9%) and clk_cfg against clk_core at FF
  (-14.3 ps), are met: the route stage reads its port budgets on the
  global routes, and the eco stage lengthens the clk_cfg chain before it
  sizes it. The slew failure of the second layout is mended by the eco
  stage's repair on its final routes (sections 3 and 4).
- The four faults of release 2.1 are mended at their causes, each with a
  test of the project's own benches that fails on release 2.1's sources
  and passes now (run record Ruston-SLC release 2.2 repairs):
  - reset pulses of the minimum length: the top unit test `reset` checks
    every valid and ready against the reset pins from their fall until
    the logic is reset, with the first synchronizer stage forced to lose
    the edge nearest either end of the pulse (1,053 errors on release
    2.1's RTL, none now);
  - partial CORR writes: the unit test of the update checks the held and
    the full-rate cases against the transaction order (34 mismatches on
    release 2.1's RTL, none now);
  - four-sample report beats: the top unit test `fill` (no 1111 beat on
    release 2.1's merge, one after every stop now);
  - the hand-off models: the routed top is timed with the CON to SN arc,
    and the models carry the difference (eq_valid and eq_keep setup
    +6.0 ps at SS, 3.8 at TT and 3.3 at FF in release 2.2's build), COMPARE PASS at
    SS, TT and FF under both grades.
- All four configurations reach SIGNOFF PASS in the clean build of commit
  `eb9d45a` and in its release runs, as they did in that of `0684029`,
  with the lock check comparing files in all four. Sign-off's crossings
  check passes with the port gates.
- Sign-off's mutant checks catch every drawn mutant at both levels: at
  the top 30 of 30 over all modules and 20 of 20 in control logic, with
  mutant 17 (u_cfg_port_gate.open_q never reset, rst_port_gate.sv line
  40) caught by the testbench's `resets` run at seed 1; in the partition
  30 of 30 and 20 of 20. The testbench runs 12 of 12 on the RTL, and gate
  simulation 24 of 24 on the synthesized and final netlists from four
  starts each (runs/testbench_port_gates.rst, section 3).
- The interface and sequencer documents answer the AXI turn, a half-taken
  write at a core reset, STATUS[15:8], PROBE and RSHIFT while tones run,
  and when a written value is seen, and the sequencer document describes
  pilot_only as a line register.
- Every own check passes at both grades in the clean build of commit
  `eb9d45a`: scan shift, four-state reset, SLVT share, floorplan
  (starting utilization 56.11%), channels, both latencies, flat timing,
  partition port groups, boundary clocks, clock slew, the enabled macro
  pair, the spare census, the base layers and the macro check. The
  hand-off views, rebuilt in that build, pass the LEF, model,
  constraints and scan DEF checks.
- The table rows of the documents whose first cell wrapped render as one
  row each.
- CI passed on a clean clone of commit `e9d32d8`, which holds commit
  `eb9d45a` and its records, in 1,177 s (exit 0; bench 274 s, mutants
  521 s, placement 200 s, spare census 2 s, equivalence 10 s, early runs
  151 s) on an idle machine. The commits after `e9d32d8` change only
  README lines.

Open:

- Sign-off's timer drops the adders' CON to SN arc (STA-1212) and follows
  no clear arc, so it does not time paths through an adder's SN pin from
  CON, nor the gated outputs' fall after a reset port. The layout's timer
  and own flat timing follow the adder arc, and the hand-off models carry
  it. The gated outputs' fall was measured once, in the router's timer.
- The port gates change how both resets reach the ports, and they have
  not been through a design review of their own (doc/design_review.rst
  holds no finding on them).
- Flat hold at FF is +10.9 ps against its 10 ps, thinner than either
  level's own (+14.0 ps in the partition, +12.0 ps at the top).
- clk_cfg against clk_core is within its 10 ps at both corners by
  1.4 to 2.2 ps only (+7.8 / -8.6 ps).
- The partition's band holds 64.7% at placement against 65%, a thin
  margin, as in release 2.1 (64.87%).
- Both margins end routing over their 60% sizing aim, and the west one
  close to its 65% (64.9% west, 62.5% east). No check fails on the
  margins' density or on the clk_cfg balance; both are read in the top's
  reports.
- The row channels' spare flops join chains whose next links were already
  long.
- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box. ASAP7 has no antenna rules. The sign-off DRC checks a
  sample of windows at both levels.
- The pilot run keeps sg and sc unchanged in its in-flight STEP writes, so the
  rule that each follows the bounds of interface section 7 on its own is not
  exercised.
- The decap cells lower only the dynamic drop, which no check analyses.
- The top's synthesis takes the partition as a black box without its timing
  view, so top paths into the partitions are first timed at placement.
- Two own-check runs of different grades must not start side by side in one
  build folder while a layout stage is out of date. `make signoff` runs the
  grades one after the other. Four whole sign-off runs side by side exceed
  the machine's memory; `make release` runs two at a time.

## Earlier releases

Releases 1.0 to 2.3 are each built from their own commit, in a fresh clone
with an empty build folder, by `make signoff` and then `make release`.

| Release | Commit | Design |
|---|---|---|
| 1.0 | `d62be03` | first sign-off at 1.0 GHz |
| 1.1 | `1e77c2c` | outline derived from the contents, repeaters cut |
| 1.2 | `891f0f0` | M9 pitch, decap cells, top clock tree |
| 1.3 | `fb67fba` | release 1.2 with pilot-only tracking by ECO |
| 2.0 | `26536cb` | one layout built to the 1.1 GHz grade, signed off at both grades |
| 2.1 | `e8deb53` | release 2.0 with spare cells in both levels |
| 2.2 | `832a3d5` | port gates, partial CORR write and four-sample report repairs, new layout |
| 2.3 | `0684029` | partition hold and reset class restored by layout stages, new layout |

    git clone REPOSITORY ruston-slc && cd ruston-slc
    git checkout 0684029          # or 832a3d5, e8deb53, 26536cb, fb67fba, 891f0f0, 1e77c2c, d62be03
    make signoff && make release

The lock check of each of these commits compares its testbench and limits
with the locked copies beside the clone. Releases 1.0 to 1.3 carry release
1.2's testbench and the 1.0 GHz grade's limits, so their lock check fails
against today's lock, which holds the 1.1 GHz grade's limits and the
testbench of commit `eb9d45a`. Releases 2.0 to 2.3 carry release 1.3's
patched testbench, without the check of the port gates from each fall of
a reset port, so their lock check fails against today's lock too, on the
testbench alone. Release 2.2's `make
signoff` exits 2, on its boundary clock check's reset class and on the
hand-off model comparison, which commit `60866cd` mends. Releases 1.0 and 1.1 also
carry the top's older die-area goal of 148,800 um2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
checks the generated 1.1 GHz files and runs the 1.1 GHz configurations' lock
and design checks, then the sign-off command's lock, design, bench, coverage
and mutant checks on both levels at 1.0 GHz. The bench runs once, since both
grades share the RTL and the testbench. The unit, smoke, top, latency and
pilot tests run in the background beside the bench and mutants. CI then
places the partition at the 1.1 GHz constraints with its floorplan and scan
checks and the trial report, runs the spare census and its four cases on
the placed partition, proves the placed netlist equal to the RTL, runs the
early sign-off of all four configurations and the macro check. On a clean
clone at commit `e9d32d8` on an idle machine it took 1,177 s (bench 274 s,
mutants 521 s, placement 200 s, spare census 2 s, equivalence 10 s, early
runs 151 s) and exited 0.

`make` builds both levels from RTL to GDS. `make signoff` builds them in the
same way, runs the sign-off command whole on `slc_line`, `ruston_slc`,
`slc_line_1100` and `ruston_slc_1100` in that order, then the project's own
checks at each grade (`make own-signoff` with `GRADE=1000` and `GRADE=1100`,
beside the partition's floorplan check and the top's eco-stage case), the
hand-off views, the cell breakdown, the repeater census, the decap figures,
the extraction comparison and the routed pictures. Every step runs, and the
target fails at the end if any failed. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. `make release` then runs the release bars on all four
configurations, the two grades of a level side by side.

The own checks are scan shift through every chain, a four-state reset
simulation, SLVT share, utilization and region density, channel widths, both
latencies, flat timing across the hierarchy, the partition port groups flat
against the views, the clock arrivals at both ends of every boundary path,
the clock slew at every clock pin, static IR with an enabled macro pair,
the spare census, the base-layer comparison and the macro check.
`make own-base-layers OWN_BASE_REFERENCE=DIR` compares the final layouts
with those of another build folder, such as release 2.3's for a
metal-only ECO on it. `GRADE=1100` reads the 1.1 GHz runs and constraints and
writes `build/own_1100`. Any check can run alone, for example
`make own-clock-slew GRADE=1100`. `make trial` reports the worst paths by
group and the failing endpoints of each placed level. `make ir-ss` runs the
power and IR checks again with the power taken at SS, on copies of the
configurations, and sets the drops against the 2% total. It is a record and
runs outside `make signoff`, at 1.1 GHz unless `IR_SS_GRADES="1000 1100"`.

`make handoff` writes the views of the die into `build/handoff`
(integration notes, section on hand-off views):

| File | Content |
|---|---|
| `ruston_slc.gds` | merged GDS, partitions placed, fakeram as references |
| `ruston_slc.v`, `ruston_slc.pg.v` | hierarchical netlist as routed, without and with supplies |
| `slc_line.v`, `slc_line.pg.v` | partition netlist as routed |
| `ruston_slc.lef` | abstract: signal pins on their edges, VDD and VSS on M9 |
| `ruston_slc_{ss,tt,ff}.lib` | Liberty timing models of the top |
| `ruston_slc.spef`, `slc_line.spef` | parasitics of the sign-off runs' extraction |
| `ruston_slc.{func,shift}.{ss,tt,ff}.sdc` | constraints of the 1.0 GHz grade, port budgets as numbers |
| `ruston_slc_1100.{func,shift}.{ss,tt,ff}.sdc` | constraints of the 1.1 GHz grade |
| `slc_line.spares.txt`, `ruston_slc.spares.txt` | spare cells: instance, master, place, domain, ties and chain neighbours |
| `slc_line.scan.def`, `ruston_slc.scan.def` | scan chains as routed, spare flops included |

The project needs the machine's `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with their versions and the step each one runs.
Open tools are used for the rest: Verilator, OpenROAD, KLayout, ngspice with
the ASAP7 PDK's transistor models (decap figures) and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, tone sequencer, design review, integration notes, rebank note |
| `rtl/` | SystemVerilog of both levels (`common`, `line`, `top`) |
| `tb/` | top-level testbench, reference model and simulation models |
| `designs/` | design files of the partition and of the 1.1 GHz grade (the top's is `design.json`) |
| `tests/` | unit, smoke, top and latency tests, and bad inputs of the checks in `tests/cases/` |
| `constraints/` | SDC by level, grade and mode (func, shift, and the partition's layout SDC) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, eco and hand-off stages |
| `scripts/` | kit copy, grade files, floorplan check, bump sources and the project's own sign-off scripts |
| `signoff/` | sign-off configurations of both grades, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and `signoff.csv` |
| `tools/` | everything that names the team's four tools |
