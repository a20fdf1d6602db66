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

**Status: release 1.1, signed off at commit `1e77c2c`.** One clean
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build
folder rebuilt both levels from the RTL to GDS and gave SIGNOFF PASS on
`slc_line` and on `ruston_slc`, and every one of the project's own checks
passed (2,029 s at 8 threads). The release bars then gave SIGNOFF PASS on
both levels in the same build, lock and record checks included (`make
release`, 1,571 s). The commits after `1e77c2c` change only records
and documents. The figures below come from that build
(runs/signoff_summary.rst, runs/signoff.csv) unless a row names another run.

Release 1.1 took the top's area and power down against release 1.0
(commit `d62be03`), on partition views that agree with flat timing:

| Top level | Release 1.0 | Release 1.1 |
|---|---|---|
| Outline | 545.4 x 272.7 um (148,731 um2) | 536.004 x 267.84 um (143,563 um2, 3.5% less) |
| Margins west / east, north strip | 12 / 12 um, 18.36 um | 5.94 / 8.64 um, 13.5 um |
| Placed cells / cell area | 21,114 / 2,941 um2 | 14,616 / 2,342 um2 |
| Repeaters (census, routed) | 10,581 (1,174 um2) | 4,065 (545 um2) |
| Top's own power at TT | 7.21 mW | 7.00 mW |
| Block power at TT (estimate) | 92.46 mW | 92.25 mW |

Release 1.0 stays buildable: `git checkout d62be03`, then `make signoff`
and `make release` as below, in a fresh clone with an empty build folder.

## Targets

The targets of the requirements are given below with the measured result and
the run that gave it. Every figure is from the clean build of release 1.1.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | +49.2 ps | +64.3 ps | whole sign-off runs |
| Hold at FF (margin 10 ps per level) | 0 ps | +10.9 ps | +12.7 ps | whole sign-off runs |
| Flat setup / hold across the hierarchy | 0 ps | .. | +15.1 ps SS / +10.9 ps FF | own check `own-flat-timing` |
| Partition port groups, flat against views | 2 ps or 1% | .. | within 2.2 ps or 1%, scan_out explained | own check `own-partition-ports` |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Tone rate, any line order within the arrival rules | 4,000 millicycles | 4,000 | 4,000 | testbench `arrival` |
| Correction loop | 8 cycles | 4 | .. | latency testbench, all lines |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench, all lines |
| Static IR drop, worst rail (estimate) | 0.5% / 1.5% (2% in total) | 0.20% | 1.19% | whole sign-off runs |
| Static IR, enabled macro pair at 3 mW (estimate) | 0.5% / 1.5% (2% in total) | 0.272% | 0.974%, 0.993% flat | own check `own-ir-pair` |
| Clock pin slew at TT | 60 ps | 35.8 ps | 51.3 ps | whole sign-off runs |
| SLVT share of cells | 35% | 18.7% | 2.2% | own check `own-slvt` |
| Partition starting utilization | 56% +/- 0.35% | 56.1% (58.9% placed, 60.6% routed) | .. | floorplan check |
| Top margins at the end of routing | 60% aim, 65% limit | .. | 58.4% west, 58.7% east | flow density report |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | own check `own-channels` |
| Outline (die area goal) | 14,250 / 148,800 um2 | 14,224 um2 | 143,563 um2 | whole sign-off runs |
| No 256x128 macro | none | none | none | `check-no-256x128` |
| Cells (estimates 24,000 / 14,000 own) | ceilings 48,000 / 28,000 | 21,870 synthesized, 24,649 placed | 10,497 synthesized, 14,616 placed | synthesis, sign-off |

The partition's starting utilization is measured as the specification
defines it, cells and taps after the scan swap on the database that
placement starts from, and the floorplan check holds it to 56% within half
a row of core height. The locked cells figures are ceilings at twice each
estimate (specification, size section). The top's own logic synthesizes to
about 10,500 cells, and the placed top holds 14,616, of which about 4,000
are repeaters, clock and hold buffers (runs/ruston_slc_repeaters.rst).

The latencies are measured by the latency testbench on the macro write
strobes and the correction register of every line, since neither shows
exactly at the ports.

## What is closed and what is open

Closed:

- RTL of both levels, pipelined for 1.0 GHz, with the rebank onto 96
  `fakeram_256x64` macros (rebank note). The RTL was frozen at commit
  `45a3c88`. One functional change followed, commit `e7ad577`: no tone
  starts five cycles after the last one (specification, section 10.7; run
  record "arrival rate"). Release 1.1 changed no RTL.
- Testbench of eleven runs, all passing at seeds 1 to 12
  (runs/bench_seeds.rst), a latency testbench, unit tests of the datapath,
  smoke tests of the partition and unit tests of the top. Coverage and
  mutants of both levels pass. The testbench is locked as released at 1.0.
- Both levels routed with no router violation and signed off whole in one
  clean build.
- The partition's starting utilization is checked as specified (56.1%),
  and the records that gave 52.2% are corrected (design review, L14).
- The partition's views are written from the sign-off extraction, and
  every port group agrees with flat timing within 2.2 ps or 1%; the
  36.2 ps of release 1.0's record was a comparison of two different paths
  (runs/partition_views.rst, design review L15).
- The top's outline is derived from its contents (specification, section
  6.4): margins of 5.94 and 8.64 um, 3.5% less area, the bump pattern
  regenerated, IR 1.19% against 1.5% (runs/ruston_slc_outline.rst, L16).
- The top's repeaters are cut at their cause, the router's crosstalk cures
  and repairs kept from mid-placement: 10,581 to 4,065
  (runs/ruston_slc_repeaters.rst, L17).
- The project's own checks: scan shift through every chain of both levels,
  four-state reset check, SLVT share, floorplan with starting utilization
  and region density, channel widths, both latencies, flat timing across
  the hierarchy, partition port groups flat against the views, static IR
  with an enabled gain and history macro pair at 3 mW in every partition
  (0.272% in the partition, 0.974% at the top, 0.993% flat, on release
  1.1's layouts; runs/ir_enabled_pair.rst), and the macro check.
- Hand-off views built by `make handoff` on the sign-off runs' extraction
  and checked at SS, TT and FF (runs/handoff_views.rst, section 6).

Open, or resting on estimates:

- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box (the kit has no layout for it). ASAP7 has no antenna
  rules. The sign-off DRC checks a sample of windows at both levels.
- The partitions' supply pins drop 1.19% on the new outline against 1.05%
  before, within the 1.5% share; the cause was not isolated (L19, open).
- The top's own registers reach clk_core about 60 ps after the partitions'
  registers (clock skew 53.1 ps at SS against 37.1 ps in release 1.0), and
  the clock slew rose from 33.3 to 51.3 ps against 60 ps. Flat timing,
  which counts the partitions' registers in the port budgets' reference,
  reads the output rpt_data[43] at +15.1 ps against +64.3 ps in the top's
  run (runs/ruston_slc_outline.rst, section 2).
- The flow's extraction reads the top's clock 17.6 ps early on average
  against the sign-off extraction, so the flow's setup figure at the top is
  about 18 ps optimistic; the cause was not isolated
  (runs/partition_views.rst, section 3).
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
on both levels, the unit, smoke, top and latency tests, the partition's flow
through placement with its floorplan and scan checks, the equivalence proof of
that placed netlist against the RTL, the early sign-off run of both levels and
the macro check. It takes 15 to 20 minutes.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off
command whole on each level, then the project's own checks (`make
own-signoff`: scan shift through every chain, a four-state reset simulation,
SLVT share, utilization and region density, channel widths, both latencies,
flat timing across the hierarchy, the partition port groups flat against
the views and the macro check), the hand-off views, the cell breakdown,
the repeater census, the comparison of the flow's extraction with
sign-off's and the routed pictures. `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. `make release` then runs the release bars on both levels.

`make handoff` writes the views of the routed top into `build/handoff`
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
the rest: Verilator, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, tone sequencer, design review, integration notes, rebank note |
| `rtl/` | SystemVerilog of both levels (`common`, `line`, `top`) |
| `tb/` | top-level testbench, reference model and simulation models |
| `tests/` | unit, smoke, top and latency tests, and bad inputs of the checks in `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift, and the partition's layout SDC) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages |
| `scripts/` | kit copy, floorplan check, bump sources and the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and `signoff.csv` |
| `tools/` | everything that names the team's four tools |
