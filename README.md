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

Release 2.0 gives the same die two speed grades. One RTL, one netlist and one
layout of each level are built to the 1.1 GHz grade's constraints and signed
off at both grades, with the clocks below. clk_cfg is clk_core's source
divided by two at both grades.

| Clock | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|
| clk_core | 1.000 ns | 0.909 ns |
| clk_cfg | 2.000 ns | 1.818 ns |
| Scan shift, both clocks | 10.0 ns | 10.0 ns |

Pilot-only tracking (STEP[16]), which release 1.3 added as an ECO on
release 1.2's routed layout, is now part of the RTL, the reference model and
the testbench (specification, section 11). The ECO build, its patches and
its sign-off configurations are retired. The specification gives the grade,
its budgets and the area that the die leaves in section 12.

![Routed top level: eight partitions in two columns of four](runs/ruston_slc_routed.png)

The picture shows the routed top of release 2.0.

**Status: release 2.0 at commit `26536cb`: SIGNOFF PASS on all four
configurations at both grades, and every own check passing.** One clean
build from a fresh clone with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record`, which built both levels from the RTL to GDS and
gave SIGNOFF PASS on `slc_line`, `ruston_slc`, `slc_line_1100` and
`ruston_slc_1100`, passed every one of the project's own checks at both
grades and wrote and checked the hand-off views (exit 0 after 4,547 s at 8
threads). `make release` then gave SIGNOFF PASS on all four in the same
build (exit 0 after 3,569 s). The locked copies that the lock check reads
were not yet beside the clone when the release runs of `slc_line` and
`ruston_slc` started, so their lock check compared nothing and read not
applicable. With the copies in place, the lock check passed in the release
runs of both 1.1 GHz configurations and in a lock-only run of `slc_line`
and `ruston_slc` in the same clone. The figures below are those of that build (runs/signoff_summary.rst,
runs/signoff.csv) unless a row names another run. Its final DEFs are byte
for byte those of the development build of commit `efc59f2`, whose runs
the records cite and whose figures are the same. The commits after
`26536cb` change only records, documents and one failing case of the
hand-off constraints check (commit `b6e7a54`, run on the development
build).

## Targets

The targets are given below for each grade with the measured result and the
run that gave it. Setup is read at SS (0.63 V, 100 C) with 5% OCV and 30 ps
of setup uncertainty, hold at FF with 8 ps of hold uncertainty, against a
margin of 10 ps at each level and flat. Every figure is from the clean
build of commit `26536cb`, and equal to the development build's of commit
`efc59f2`: the whole sign-off runs of each configuration, the own checks
with `GRADE=1000` and `GRADE=1100`, and the layout reports of the final
stages.

| Target | Limit | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Setup, partition | 0 ps | +77.2 ps | +24.5 ps | `slc_line`, `slc_line_1100` |
| Setup, top | 0 ps | +54.2 ps | +13.3 ps | `ruston_slc`, `ruston_slc_1100` |
| Setup, flat | 0 ps | +55.8 ps | +14.8 ps | `own-flat-timing` |
| Setup, top's ready paths, flat | 0 ps | +55.8 ps | +14.8 ps | `own-flat-timing`, ready_paths group |
| Hold at FF, partition | 10 ps | +12.8 ps | +12.8 ps | `slc_line`, `slc_line_1100` |
| Hold at FF, top | 10 ps | +12.1 ps | +12.1 ps | `ruston_slc`, `ruston_slc_1100` |
| Hold at FF, flat | 10 ps | +12.1 ps | +12.1 ps | `own-flat-timing` |
| Static IR at TT, partition (estimate) | 0.5% | 0.212% | 0.232% | `slc_line`, `slc_line_1100` |
| Static IR at TT, top (estimate) | 1.5% | 1.058% | 1.147% | `ruston_slc`, `ruston_slc_1100` |
| Static IR with power at SS, partition + top (estimate) | 2% | 1.509% | 1.632% | `make ir-ss` (runs/ir_ss.rst) |
| Static IR, enabled macro pair at 3 / 3.3 mW, partition / top / flat (estimate) | 0.5% / 1.5% / 2% | 0.288% / 0.488% / 0.624% | 0.316% / 0.535% / 0.685% | `own-ir-pair`, script of `6de1c17` |
| Power at TT, partition / top (estimate) | none | 10.82 / 93.75 mW | 11.74 / 101.77 mW | whole sign-off runs |
| Boundary clock arrivals, class means and worst path, SS and FF | 10 ps, 30 ps | within, largest mean 5.3 ps, worst path +18.2 ps | the same | `own-boundary-clocks` |
| clk_cfg mean arrival against clk_core, SS / FF | 10 ps | +7.8 / -8.5 ps | the same | top's eco stage report |
| Partition port groups, flat against views | 2 ps or 1% | 26 groups within, 2 explained | the same | `own-partition-ports` |

The grades share the layout and the RTL, so the figures below serve both.
The own checks that read the layout gave the same readings at both grades.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Clock slew, every clock-network pin, SS / TT / FF, func and shift | 60 ps | 45.6 / 38.2 / 36.1 ps | 51.9 / 43.1 / 41.2 ps, flat the same | `own-clock-slew` |
| Data slew, every pin and corner | 150 ps | 104.6 ps at SS | 137.3 ps at SS | sign-off electrical check |
| SLVT share of cells | 35% | 29.8% | 11.4% | `own-slvt` |
| Partition starting utilization | 56% +/- 0.35% | 56.30% (62.2% placed, 65.0% routed) | .. | `own-floorplan` |
| Top margins at the end of routing | 60% aim, 65% limit | .. | 62.6% west, 60.8% east | top's density report |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | `own-channels` |
| Outline (die area goal) | 14,250 / 143,600 um2 | 14,224 um2 | 143,563 um2 | whole sign-off runs |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Tone rate, any line order within the arrival rules | 4,000 millicycles | 4,000 | 4,000 | testbench `arrival` |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench |
| Decision to tone k+2's read of the correction | 8 cycles | 6 (update written after 2, 4 cycles before the read) | .. | latency testbench |
| Scan chains | every chain shifts | 4 chains, 1,936 flops | 9 chains, 18,340 flops | `own-scan-shift` |
| Control outputs known after reset | all | 62 of 62, RTL and netlist | .. | `own-reset-x` |
| No 256x128 macro | none | none | none | `check-no-256x128` |
| Cells (ceilings 48,000 / 28,000) | | 21,653 synthesized, 27,305 placed | 10,596 synthesized, 17,765 placed | synthesis, sign-off |

The outlines are those of release 1.3. The partition's starting utilization
is measured on the database that placement starts from, and the floorplan
check judges utilization and region density on the placed partition
(specification, section 12.3). The latencies are measured by the latency
testbench on the macro write strobes and the correction register of every
line, since neither shows exactly at the ports. Tagged tones give the
correction loop's figures, and a copy whose update lands four cycles late
fails them (specification, section 10.3). The power and IR figures rest on
the fakeram's typical-only abstract view and are estimates. The IR figure at SS
sums the partition's and the top's drop on each rail with the power taken at
SS. The worst rail is VSS, at 0.215% in the partition and 1.418% at the top
at 1.1 GHz, so the top stands 0.08 point under its 1.5% share there. With
one gain and one history macro enabled in every partition, the partition's
and the top's drops sum to 0.776% at 1.0 GHz and 0.851% at 1.1 GHz against
2%.

## Release 2.0 against release 1.3

Release 1.3's figures are those of its clean build (commit `fb67fba`, ECO'd
design). Release 2.0's are those of its clean build (commit `26536cb`).

| Figure | Release 1.3, 1.0 GHz | Release 2.0, 1.0 GHz | Release 2.0, 1.1 GHz |
|---|---|---|---|
| Partition setup at SS / hold at FF | +49.0 / +10.9 ps | +77.2 / +12.8 ps | +24.5 / +12.8 ps |
| Top setup at SS / hold at FF | +54.8 / +10.7 ps | +54.2 / +12.1 ps | +13.3 / +12.1 ps |
| Flat setup at SS / hold at FF | +48.7 / +2.8 ps | +55.8 / +12.1 ps | +14.8 / +12.1 ps |
| Clock-pin slew at SS, worst | 86 ps at the top (runs/grade_1100_clock_tree.rst), not judged at SS by sign-off | 51.9 ps | 51.9 ps |
| clk_cfg against clk_core at SS | +32 ps | +7.8 ps | +7.8 ps |
| Static IR at TT, partition / top (estimate) | 0.207% / 1.041% | 0.212% / 1.058% | 0.232% / 1.147% |
| Enabled macro pair IR, partition / top / flat (estimate) | 0.272% / 0.682% / 0.798% | 0.288% / 0.488% / 0.624% | 0.316% / 0.535% / 0.685% |
| Power at TT, partition / top (estimate) | 10.658 / 92.14 mW | 10.82 / 93.75 mW | 11.74 / 101.77 mW |
| SLVT share, partition / top | 18.7% / 2.3% | 29.8% / 11.4% | 29.8% / 11.4% |
| Partition starting / placed / routed utilization | 56.11% / 58.9% / 60.7% | 56.30% / 62.2% / 65.0% | the same layout |
| Partition cell area | 3,239.5 um2 | 3,474.2 um2 | the same layout |
| Top cell area | 2,348.8 um2 | 2,744.0 um2 | the same layout |
| Partition / top cells placed | 24,660 / 14,396 | 27,305 / 17,765 | the same layout |
| Wire length, partition / top | 208,594 / 406,744 um | 218,604 / 420,043 um | the same layout |
| Partition scan chains | 466 / 589 / 476 / 405 | 507 / 674 / 359 / 396 | the same layout |

Release 2.0 is a new layout, rebuilt from the RTL. In the partition most of
the added area goes to the 150 ps data slew limit, which the 1.1 GHz grade's
locked limits require and which the one layout therefore meets at both
grades. Against a placement without the limit, the placed partition holds
1,352 more buffers and 1,503 more inverters, about three rows of core height
(specification, section 12.3). The top's eco stage now balances the
partitions' clock pins at FF as well as at SS (+1.9 ps at SS, -1.1 ps at
FF), and flat hold at FF rose from +2.8 ps to +12.1 ps, the top's own
figure. At 1.0 GHz setup is better than release 1.3's in the partition and
flat, and 0.6 ps less at the top.

## What is closed and what is open

Closed:

- The lock. The 1.1 GHz grade's locked limits are copied in unchanged, and
  `tb/` equals the locked testbench, release 1.3's patched testbench. The lock
  and design checks pass on all four configurations.
- Pilot-only tracking in the sources. The three patches are applied to
  `rtl/` and `tb/`, the pilot run is in both design files (the top leaves out
  `resets +seed=2`), and the ECO build is retired. The pilot run fails on a
  copy of the RTL that stores and reads back STEP[16] but does not gate the
  update, first on a decision of line 1, and passes on the RTL (CI at commit
  `efc59f2`).
- The configurations. `slc_line_1100` and `ruston_slc_1100` include their
  locked limits. The 1.1 GHz constraints and design files are generated from
  the 1.0 GHz ones and checked against their committed copies. Port budgets
  are shares of the period. IR takes 0.55 mW on every macro at 1.1 GHz. Each
  top names its own grade's partition report.
- The trial at 0.909 ns, on the build of commit `6d80b09`. Neither placed
  level had a failing endpoint, and the partition's e conj(y) path read
  +39.9 ps, so no path called for an RTL change and no spare cycle is used
  (design review, G1, G2, G5). The RTL is frozen for release 2.0 as folded in
  (specification, section 12.4).
- The latency testbench follows tagged tones from a decision to the write of
  its update and to tone k+2's read, and fails on an update four cycles late
  (G1).
- The ready paths are closed by structure and placement, at +55.8 ps and
  +14.8 ps flat (G3).
- One layout of each level, built to the 1.1 GHz constraints. Both grades'
  configurations name the same netlist, DEF and GDS, and all four reach
  SIGNOFF PASS in the clean build of commit `26536cb`. Each top passes its
  levels check on its own grade's partition run (G4).
- Slew limits (L39). The func and shift constraints of both levels and grades
  set 150 ps on data and 60 ps on clock paths. `own-clock-slew` reads every
  pin of the clock network at SS, TT and FF in func and shift, on each level
  and flat, and fails on a partition whose leaf buffers are the kit's weakest
  (480 ps). The worst pin reads 51.9 ps at SS.
- Hold (L33, L34). Flat hold at FF is at least 10 ps on every path at both
  grades (+12.1 ps). The boundary-clock check runs at SS and FF and bounds
  each path as well as each class mean.
- clk_cfg (L40). The top's eco stage sizes the clk_cfg delay cells on the
  extracted, routed clock: +27.1 ps routed, +7.8 ps after at SS, -8.5 ps at FF.
- The top's eco stage stops when its extraction fails, and its case
  (`make ruston_slc-eco-case`) shows it.
- Hand-off views of the one die, with func and shift SDCs of each grade at
  SS, TT and FF, written and checked by `make handoff`.
- Every own check passed at both grades in the clean build of commit
  `26536cb`, each after failing on its case: scan shift, four-state reset,
  SLVT share, floorplan, channels, both latencies, flat timing, partition
  port groups, boundary clocks, clock slew, the enabled macro pair at 3 and
  3.3 mW and the macro check. At commit `efc59f2` `own-ir-pair` had failed
  at both grades, because it read the top's supply sources from
  `signoff/ruston_slc.toml` alone, while they now stand in the shared
  settings that it includes. Commit `6de1c17` corrected the script.
- Design review findings G1, G3, G4, G5, L33, L34, L39 and L40 pass, and G2
  does not apply, since no spare cycle is used (doc/design_review.rst).
- CI passed on a clean clone of commit `52c1e03`, the tree of this README
  but for this line and the last open point, in 1,101 s (exit 0), and at
  commit `31d98ba` in 1,154 s beside the clean build of commit `26536cb`.

Open:

- The hand-off constraints check passes the TT files within its reading
  tolerance of 0.05 ps (outputs lose 46.3 ps against a 46.2 ps spread, both
  rounded). Its failing case (commit `b6e7a54`) came after the release
  commit and ran on the development build.
- The top's IR drop with the power taken at SS is 1.418% on VSS against its
  1.5% share at 1.1 GHz, with the kit's resistances unchanged at 100 C
  (runs/ir_ss.rst).
- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box (the kit has no layout for it). ASAP7 has no antenna
  rules. The sign-off DRC checks a sample of windows at both levels.
- The pilot run keeps sg and sc unchanged in its in-flight STEP writes, so the
  rule that each follows the bounds of interface section 7 on its own is not
  exercised.
- The decap cells lower only the dynamic drop, which no check analyses.
- The hand-off views carry no scan chain order of their own, no Liberty model
  of shift mode, and one SPEF, since the kit has one set of extraction rules.
- The top's synthesis takes the partition as a black box without its timing
  view, so top paths into the partitions are first timed at placement.
- Two own-check runs of different grades must not start side by side in one
  build folder while a layout stage is out of date. Both then rebuild that
  stage into the same files, and one of them read a half-written SPEF. `make
  signoff` runs the grades one after the other.

## Earlier releases

Releases 1.0 to 1.3 are each built from their own commit, in a fresh clone
with an empty build folder, by `make signoff` and then `make release`.

| Release | Commit | Design |
|---|---|---|
| 1.0 | `d62be03` | first sign-off at 1.0 GHz |
| 1.1 | `1e77c2c` | outline derived from the contents, repeaters cut |
| 1.2 | `891f0f0` | M9 pitch, decap cells, top clock tree |
| 1.3 | `fb67fba` | release 1.2 with pilot-only tracking by ECO |

    git clone REPOSITORY ruston-slc && cd ruston-slc
    git checkout fb67fba          # or 891f0f0, 1e77c2c, d62be03
    make signoff && make release

The lock check of each of these commits compares its testbench and limits
with the locked copies, which now hold release 1.3's patched testbench and
the 1.1 GHz grade's limits. It therefore reports the new locked testbench and
limits, and fails against today's lock. Releases 1.0 and 1.1 also carry the
top's older die-area goal of 148,800 um2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
checks the generated 1.1 GHz files and runs the 1.1 GHz configurations' lock
and design checks, then the sign-off command's lock, design, bench, coverage
and mutant checks on both levels at 1.0 GHz. The bench runs once, since both
grades share the RTL and the testbench. The unit, smoke, top, latency and
pilot tests run in the background beside the bench and mutants. CI then
places the partition at the 1.1 GHz constraints with its floorplan and scan
checks and the trial report, proves the placed netlist equal to the RTL, runs
the early sign-off of all four configurations and the macro check. On a clean
clone at commit `52c1e03` it took 1,101 s (bench 260 s, mutants 598 s,
placement 36 s, equivalence 10 s, early runs 179 s) and exited 0, and at
commit `31d98ba`, beside a clean build of the release, 1,154 s. At commit `efc59f2`, on a machine that was also
running whole sign-off runs, it had taken 1,916 s.

`make` builds both levels from RTL to GDS. `make signoff` builds them in the
same way, runs the sign-off command whole on `slc_line`, `ruston_slc`,
`slc_line_1100` and `ruston_slc_1100` in that order, then the project's own
checks at each grade (`make own-signoff` with `GRADE=1000` and `GRADE=1100`,
beside the partition's floorplan check and the top's eco-stage case), the
hand-off views, the cell breakdown, the repeater census, the decap figures,
the extraction comparison and the routed pictures. Every step runs, and the
target fails at the end if any failed. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. `make release` then runs the release bars on all four
configurations.

The own checks are scan shift through every chain, a four-state reset
simulation, SLVT share, utilization and region density, channel widths, both
latencies, flat timing across the hierarchy, the partition port groups flat
against the views, the clock arrivals at both ends of every boundary path,
the clock slew at every clock pin, static IR with an enabled macro pair and
the macro check. `GRADE=1100` reads the 1.1 GHz runs and constraints and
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
