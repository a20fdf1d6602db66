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

**Status: signed off at commit `d62be03`.** One clean `make signoff` from a
fresh clone with an empty build folder rebuilt both levels from the RTL to
GDS and gave SIGNOFF PASS on `slc_line` and on `ruston_slc`, and every one
of the project's own checks passed (1,784 s at 8 threads). The release
bars then gave SIGNOFF PASS on both levels in the same build, lock and
record checks included (`make release`, 1,401 s). This is release 1.0: the
design and its scripts at commit `d62be03`, with the records and documents
brought up to that build in the commits after it, which change no design,
constraint or flow file.
The figures below come from that build (runs/signoff_summary.rst,
runs/signoff.csv) unless a row names another run.

## Targets

The targets of the requirements are given below with the measured result and
the run that gave it. Every figure is from the clean build of commit
`d62be03`.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | +49.2 ps | +66.4 ps | whole sign-off runs |
| Hold at FF (margin 10 ps per level) | 0 ps | +10.9 ps | +10.4 ps | whole sign-off runs |
| Flat setup / hold across the hierarchy | 0 ps | .. | +48.9 ps SS / +10.4 ps FF | own check `own-flat-timing` |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Tone rate, any line order within the arrival rules | 4,000 millicycles | 4,000 | 4,000 | testbench `arrival` |
| Correction loop | 8 cycles | 4 | .. | latency testbench, all lines |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench, all lines |
| Static IR drop, worst rail | 0.5% / 1.5% (2% in total) | 0.20% | 1.05% | whole sign-off runs |
| Clock pin slew at TT | 60 ps | 35.8 ps | 33.3 ps | whole sign-off runs |
| SLVT share of cells | 35% | 18.7% | 10.2% | own check `own-slvt` |
| Partition starting utilization | 56% | 52.2% at floorplan, 58.9% placed | .. | floorplan check |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | own check `own-channels` |
| Outline (die area goal) | 14,250 / 148,800 um2 | 14,224 um2 | 148,731 um2 | whole sign-off runs |
| No 256x128 macro | none | none | none | `check-no-256x128` |
| Cells (estimates 24,000 / 14,000 own) | ceilings 48,000 / 28,000 | 21,870 synthesized, 24,649 placed | 10,497 synthesized, 21,114 placed | synthesis, sign-off |

The partition's outline was fixed at RTL freeze for 56% starting
utilization. The present netlist fills 52.2% of it at the floorplan and
58.9% once placed, with its buffers. The locked cells figures are ceilings
at twice each estimate (specification, size section). The top's own logic
synthesizes to about 10,500 cells, and the placed top holds 21,114, mostly
buffers inserted during placement (runs/cell_breakdown.rst).

The latencies are measured by the latency testbench on the macro write
strobes and the correction register of every line, since neither shows
exactly at the ports.

## What is closed and what is open

Closed:

- RTL of both levels, pipelined for 1.0 GHz, with the rebank onto 96
  `fakeram_256x64` macros (rebank note). The RTL was frozen at commit
  `45a3c88`. One functional change followed, commit `e7ad577`: no tone
  starts five cycles after the last one, because a line with tones waiting
  otherwise settled at five cycles a tone under irregular line orders
  (specification, section 10.7; run record "arrival rate").
- Testbench of eleven runs, all passing at seeds 1 to 12
  (runs/bench_seeds.rst), a latency testbench, unit tests of the datapath,
  smoke tests of the partition and unit tests of the top. Coverage and
  mutants of both levels pass.
- Both levels routed with no router violation and signed off whole in one
  clean build. The top's static IR drop, open before, was closed by M5
  pairs beside the partitions in the margins, measured on the bump pattern
  that the specification gives (runs/ruston_slc_ir.rst). The top's clock
  slew margin, 2 ps before, was restored by joining clock buffers to
  regions by their loads (runs/ruston_slc_clock_slew.rst).
- The project's own checks: scan shift through every chain of both levels,
  four-state reset check, SLVT share, floorplan and region density, channel
  widths, both latencies, flat timing across the hierarchy and the macro
  check.
- Hand-off views built by `make handoff` on the sign-off runs' extraction
  and checked: the Liberty models agree with the routed top within 1.1 ps
  on every port but the two resets, whose bound Liberty cannot express, and
  the standalone SDC resolves every budget against the reference registers
  that sign-off uses (runs/handoff_views.rst).

Open, or resting on estimates:

- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box (the kit has no layout for it). ASAP7 has no antenna
  rules. The sign-off DRC checks a sample of windows at both levels.
- The partition's starting utilization is 52.2% against the planned 56%,
  because the outline was fixed before the last netlist.
- The hand-off views carry no scan chain order of their own, no Liberty
  model of shift mode, and one SPEF, since the kit has one set of
  extraction rules. The model comparison is at ideal input slew and a
  10 fF load.
- Flat timing reads the path from u_line2's last chain flop to scan_out[2]
  36.2 ps worse than the top's run on the partition views (+67.9 ps against
  +104.1 ps at SS), so the partition's model is optimistic on that output;
  the cause is not found, and the flat figure, which passes, is the one
  that counts (runs/slc_line_route.rst, section 7).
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
the macro check. It takes about 15 minutes.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off
command whole on each level, then the project's own checks (`make
own-signoff`: scan shift through every chain, a four-state reset simulation,
SLVT share, utilization and region density, channel widths, both latencies,
flat timing across the hierarchy and the macro check), the hand-off views,
the cell breakdown and the routed pictures. `SIGNOFF_FLAGS=--record` renews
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
