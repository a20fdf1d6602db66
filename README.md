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

Release 2.1 is release 2.0's die with spare cells in both levels, so that
a later functional fix changes only metal and via layers. Every partition
holds 17 spare clusters (289 cells, 35.7 um2) in its stripes and update
column, and the top holds 13 (221 cells, 27.3 um2) beside its ingress, its
merges, its register path and in its row channels. Each cluster has two
scan flops, twelve gates, a buffer and two tie cells of its own. Every
gate input is tied and every output open, and the flops hang on their
domain's clock tree and are stitched into the scan chains (specification,
section 13).
The RTL, constraints, outlines, grades and sign-off configurations are
those of release 2.0. One layout of each level is built to the 1.1 GHz
grade's constraints and signed off at both grades, with the clocks below.
clk_cfg is clk_core's source divided by two at both grades.

| Clock | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|
| clk_core | 1.000 ns | 0.909 ns |
| clk_cfg | 2.000 ns | 1.818 ns |
| Scan shift, both clocks | 10.0 ns | 10.0 ns |

![Routed top level: eight partitions in two columns of four](runs/ruston_slc_routed.png)

The picture shows the routed top of release 2.1, and
runs/slc_line_routed.png the routed partition, with the spare cells
marked.

**Status: release 2.1 at commit `e8deb53`: SIGNOFF PASS on all four configurations at both grades, in the whole runs and in the release runs, and every own check passed at both grades, the boundary clock check included.** One clean build
from a fresh clone with an empty build folder, with the locked copies
beside the clone from the start, ran `make signoff SIGNOFF_FLAGS=--record`,
which built both levels from the RTL to GDS, ran the sign-off command
whole on `slc_line`, `ruston_slc`, `slc_line_1100` and `ruston_slc_1100`,
the project's own checks at both grades and the hand-off views (exit 0
after 6,253 s), and then `make release` (exit 0 after 2,973 s, SIGNOFF PASS on all four). The lock check
compared files in all four configurations. The figures below are those of
that build (runs/signoff_summary.rst, runs/signoff.csv) unless a row names
another run. Its final DEFs are byte for byte those of the development
build of commit `e8deb53`, whose runs the records cite. Commit `e8deb53`
changes only the top's eco stage and the latency files that the
partition's views write beside the timing models, since release 2.1's
first release run
at commit `1ec0ecd`, which missed the boundary clocks and clk_cfg's
balance (run record Ruston-SLC spare cluster placement, section 6). The
commits after `e8deb53` change only records, documents and the pending
list.

## Targets

The targets are given below for each grade with the measured result and the
run that gave it. Setup is read at SS (0.63 V, 100 C) with 5% OCV and 30 ps
of setup uncertainty, hold at FF with 8 ps of hold uncertainty, against a
margin of 10 ps at each level and flat. Every figure is from the clean
build of commit `e8deb53`: the whole sign-off runs of each configuration,
the own checks with `GRADE=1000` and `GRADE=1100`, and the layout reports
of the final stages.

| Target | Limit | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Setup, partition | 0 ps | +71.1 ps | +29.1 ps | `slc_line`, `slc_line_1100` |
| Setup, top | 0 ps | +53.8 ps | +12.8 ps | `ruston_slc`, `ruston_slc_1100` |
| Setup, flat | 0 ps | +46.3 ps | +5.3 ps | `own-flat-timing` |
| Hold at FF, partition | 10 ps | +12.3 ps | +12.3 ps | `slc_line`, `slc_line_1100` |
| Hold at FF, top | 10 ps | +11.0 ps | +11.0 ps | `ruston_slc`, `ruston_slc_1100` |
| Hold at FF, flat | 10 ps | +11.8 ps | +11.8 ps | `own-flat-timing` |
| Static IR at TT, partition (estimate) | 0.5% | 0.194% | 0.214% | `slc_line`, `slc_line_1100` |
| Static IR at TT, top (estimate) | 1.5% | 1.073% | 1.164% | `ruston_slc`, `ruston_slc_1100` |
| Static IR, enabled macro pair at 3 / 3.3 mW, partition / top / flat (estimate) | 0.5% / 1.5% / 2% | 0.233% / 0.601% / 0.628% | 0.257% / 0.659% / 0.689% | `own-ir-pair` |
| Power at TT, partition / top (estimate) | none | 10.98 / 94.68 mW | 11.91 / 102.79 mW | whole sign-off runs |
| Boundary clock arrivals, class means and worst path, SS and FF | 10 ps, 30 ps | within at SS and FF: largest class mean +4.1 ps (ingress, SS), worst path +26.8 ps (reset, SS) | the same | `own-boundary-clocks` |
| clk_cfg mean arrival against clk_core, SS / FF | 10 ps | +8.5 / -8.9 ps | the same | top's eco stage report |
| Partition port groups, flat against views | 2 ps or 1% | 26 groups within, 2 explained | the same | `own-partition-ports` |

The grades share the layout and the RTL, so the figures below serve both.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Clock slew, every clock-network pin, SS / TT / FF, func and shift | 60 ps | 45.3 / 35.7 / 31.6 ps | 50.8 / 43.9 / 41.6 ps, flat the same | `own-clock-slew` |
| Data slew, every pin and corner | 150 ps | 107.6 ps at SS | 132.2 ps at SS | sign-off electrical check |
| SLVT share of cells, spares counted | 35% | 31.9% | 9.1% | `own-slvt` |
| Partition starting utilization | 56% +/- 0.35% | 56.30% (62.7% placed, 65.6% routed) | .. | `own-floorplan` |
| Partition regions at placement, spares counted | 65% | band 64.87%, column 63.65%, stripes 52.2 to 60.3% | .. | `own-floorplan` |
| Top margins at the end of routing | 60% aim, 65% | .. | 63.7% west, 62.4% east | top's density report |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | `own-channels` |
| Outline (die area goal) | 14,250 / 143,600 um2 | 14,224 um2 | 143,563 um2 | whole sign-off runs |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench |
| Decision to tone k+2's read of the correction | 8 cycles | 6 | .. | latency testbench |
| Scan chains, spare flops included | every chain shifts | 4 chains, 1,970 flops | 9 chains, 18,638 flops | `own-scan-shift` |
| Control outputs known after reset | all | 62 of 62, RTL, synthesized and routed netlists | .. | `own-reset-x` |
| Spare cells: masters, places, ties, open outputs, clocks, chains | all | 17 clusters, 289 cells, 35.7 um2 | 13 clusters, 221 cells, 27.3 um2 | `own-spares` |
| Band and column register to the nearest spare flop | 36 um | 33.43 um | .. | `own-spares` |
| Base layers of the final layout against a base layout | none differ | passes against itself | passes against itself | `own-base-layers` |
| No 256x128 macro | none | none | none | `check-no-256x128` |


## Release 2.1 against release 2.0

Release 2.0's figures are those of its clean build (commit `26536cb`),
release 2.1's those of its clean build (commit `e8deb53`). The spares cost
the figures in the last rows of the table.

| Figure | 2.0, 1.0 GHz | 2.1, 1.0 GHz | 2.0, 1.1 GHz | 2.1, 1.1 GHz |
|---|---|---|---|---|
| Partition setup at SS / hold at FF | +77.2 / +12.8 ps | +71.1 / +12.3 ps | +24.5 / +12.8 ps | +29.1 / +12.3 ps |
| Top setup at SS / hold at FF | +54.2 / +12.1 ps | +53.8 / +11.0 ps | +13.3 / +12.1 ps | +12.8 / +11.0 ps |
| Flat setup at SS / hold at FF | +55.8 / +12.1 ps | +46.3 / +11.8 ps | +14.8 / +12.1 ps | +5.3 / +11.8 ps |
| Clock slew at SS, worst pin, partition / top | 45.6 / 51.9 ps | 45.3 / 50.8 ps | the same | the same |
| Static IR at TT, partition / top (estimate) | 0.212% / 1.058% | 0.194% / 1.073% | 0.232% / 1.147% | 0.214% / 1.164% |
| SLVT share, partition / top | 29.8% / 11.4% | 31.9% / 9.1% | the same | the same |
| Cell area, partition / top | 3,474.2 / 2,744.0 um2 | 3,511.5 / 2,786.9 um2, spares 35.7 / 27.3 | the same | the same |
| Partition utilization, placed / routed | 62.2% / 65.0% | 62.7% / 65.6% | the same | the same |
| Band / column at placement | 64.9% / 63.1% | 64.87% / 63.65% | the same | the same |
| Stripes at placement | 51.5 to 58.3% | 52.2 to 60.3% | the same | the same |
| Leakage at TT, partition / top (estimate) | 1.642 / 0.055 mW | 1.652 / 0.045 mW | the same | the same |
| Power at TT, partition / top (estimate) | 10.82 / 93.75 mW | 10.98 / 94.68 mW | 11.74 / 101.77 mW | 11.91 / 102.79 mW |
| Clock sinks (flops), partition / top's own | 1,936 / 2,852 | 1,970 / 2,878 | the same | the same |
| Placed cells, partition / top | 27,305 / 17,765 | 27,281 / 18,169 | the same | the same |

The spares add 35.7 um2 (1.0%) to the partition's cells and 27.3 um2
(1.0%) to the top's. The partition's placed utilization rises by 0.5
point, less than the spares' 0.65, and its band stays at release 2.0's
64.9%, since one cluster of each stripe stands in the stripe's middle
(run record Ruston-SLC spare cluster placement). The top's SLVT share fell
and its leakage with it, because its repairs took fewer SLVT cells on this
placement. Once the spares had changed the top's clock sinks, the tree
builder left the margins further from the partitions' registers than in
release 2.0 (the east margin 18 ps late at SS on the boundary classes).
The top's eco stage now balances each margin on its own interface
registers against the partitions' registers of the same interfaces, read
at the slew that the top drives into the partition pins, and sizes the
clock buffers that serve a margin alone and then the clk_cfg chain
(specification, sections 7.2 and 7.3). The balance costs the top 6 ps of
setup and flat timing 8 ps: the worst path, from the input rpt_ready into
the east margin, counts its budget from the mean clk_core arrival, and
the east margin's registers now stand about 12 ps earlier against it.

## What is closed and what is open

Closed:

- Spare cells in both levels, from the frozen release 2.0 RTL and
  constraints and with release 2.0's outlines: 17 clusters in each
  partition and 13 at the top, about 1% of each level's cells
  (specification, section 13). All four configurations reach SIGNOFF PASS
  in the clean build of commit `e8deb53`, with the lock check comparing
  files in all four.
- The boundary clock check passes at SS and FF at both grades: every class
  mean lies within 4.1 ps (ingress at SS; the limit is 10 ps) and every
  path within 26.8 ps (30 ps). The top's eco stage measures each margin on
  its interface registers against the partitions' at the pins' slew, and
  its estimates lie within 1 ps of the check's class means (run record
  Ruston-SLC spare cluster placement, section 6, runs b7 to b10).
- clk_cfg's registers stand +8.5 ps (SS) and -8.9 ps (FF) from clk_core's
  against 10 ps, since the eco stage sizes the clk_cfg chain after every
  change to clk_core's tree.
- The spare census (`own-spares`) passes on both routed levels and fails
  first on four cases: a spare output on tone_valid, a cluster removed, an
  SLVT recipe and a spare flop behind a clock gate. It runs on the placed
  partition in CI.
- The base-layer comparison (`own-base-layers`) passes each level against
  itself and fails on one moved and one resized cell, in its components
  and in its layers below M1. It waits for the ECO release's layout.
- Hand-off views of the spares (`slc_line.spares.txt`,
  `ruston_slc.spares.txt`) and of the chains as routed (`slc_line.scan.def`,
  `ruston_slc.scan.def`), the scan DEFs checked flop by flop against the
  scan shift simulation and failing first on two swapped flops.
- The hand-off constraints check compares figures written to 0.001 ps with
  six decimals, against a 0.003 ps tolerance whose reason it states.
- Scan shift, equivalence and the reset check cover the spare flops: the
  flops are stitched into the chains, sign-off's equivalence check passes
  on all four configurations, and `own-reset-x` simulates the routed
  netlists.
- Every own check passed at both grades in the clean build: the boundary
  clocks, spares and base layers above, scan shift, four-state reset,
  SLVT share, floorplan (starting utilization 56.30%, band 64.87% at placement, spare area on its own line), channels,
  both latencies, flat timing, partition port groups, clock slew, the
  enabled macro pair and the macro check.
- Design review findings S1 to S5 of the spare plan are fixed
  (doc/design_review.rst).
- CI passed on a clean clone of commit `f10854e`, which holds the design
  commit `e8deb53` and its records, in 1,003 s (exit 0; bench 257 s,
  mutants 554 s, placement 31 s, spare census 1 s, early runs 136 s). The
  commits after `f10854e` change only README lines.

Open:

- clk_cfg against clk_core is within its 10 ps at both corners by about
  1 ps only (+8.5 / -8.9 ps). The chain is cells and clk_core's tree is
  largely wire, so their differences at SS and FF lie 17 to 18 ps apart,
  and the eco stage's sizing of the chain among the LVT buffers found none
  that brings both under about 9 ps. Other cell flavours and wire in the
  chain were not tried.
- Flat setup at SS at 1.1 GHz is +5.3 ps (+13.3 ps in release 2.1's first
  release run at `1ec0ecd`), and the top's own +12.8 ps. The worst path runs
  from the input rpt_ready into the east margin, whose registers the
  boundary balance moved about 12 ps earlier against the port budgets'
  reference.
- Top hold at FF is +11.0 ps at both grades, 1.0 ps over its 10 ps margin,
  against +12.1 ps in release 2.0. Flat hold is +11.8 ps.
- The partition's band holds 64.87% at placement against 65%, as thin a
  margin as release 2.0's 64.88%. Any change to the placement stage's
  inputs moved it by about 0.4 point in the runs of the spare placement.
- Both margins end routing over their 60% sizing aim (63.7% west, 62.4%
  east), as release 2.0's west margin did (62.6%).
- The row channels' spare flops join chains whose next links were already
  long, up to 449 um at the top.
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

Releases 1.0 to 2.0 are each built from their own commit, in a fresh clone
with an empty build folder, by `make signoff` and then `make release`.

| Release | Commit | Design |
|---|---|---|
| 1.0 | `d62be03` | first sign-off at 1.0 GHz |
| 1.1 | `1e77c2c` | outline derived from the contents, repeaters cut |
| 1.2 | `891f0f0` | M9 pitch, decap cells, top clock tree |
| 1.3 | `fb67fba` | release 1.2 with pilot-only tracking by ECO |
| 2.0 | `26536cb` | one layout built to the 1.1 GHz grade, signed off at both grades |

    git clone REPOSITORY ruston-slc && cd ruston-slc
    git checkout 26536cb          # or fb67fba, 891f0f0, 1e77c2c, d62be03
    make signoff && make release

The lock check of each of these commits compares its testbench and limits
with the locked copies beside the clone. Releases 1.0 to 1.3 carry release
1.2's testbench and the 1.0 GHz grade's limits, so their lock check fails
against today's lock, which holds release 1.3's patched testbench and the
1.1 GHz grade's limits. Release 2.0 passes it. Releases 1.0 and 1.1 also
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
clone at commit `f10854e`, after the clean build of release 2.1, it took
1,003 s (bench 257 s, mutants 554 s, placement 31 s, spare census 1 s,
equivalence 8 s, early runs 136 s) and exited 0.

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
with those of another build folder, such as release 2.1's for a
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
