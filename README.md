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

**Status: not signed off.** Both levels are routed and have had a whole
sign-off run. The partition (`slc_line`) gives SIGNOFF PASS. The top
(`ruston_slc`) gives SIGNOFF OPEN: 28 checks pass and its static IR drop is
open. The figures in this file come from the runs recorded at commit
`419843b` (runs/signoff.csv, runs/signoff_summary.rst) unless a row names
another run.

## Targets

The targets of the requirements are given below with the measured result and
the run that gave it.

| Target | Limit | slc_line | ruston_slc | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | +37.2 ps | +31.7 ps | whole sign-off runs |
| Hold at FF (margin 10 ps per level) | 0 ps | +10.8 ps | +10.9 ps | whole sign-off runs |
| Tone rate, every line at once | 4,000 millicycles | 4,000 | 4,000 | testbench `workload` |
| Correction loop | 8 cycles | 4 | .. | latency testbench, all lines |
| Equalizer accept to gain write-back | 14 cycles | 13 | .. | latency testbench, all lines |
| Static IR drop, each rail | 0.5% / 1.5% (2% in total) | 0.21% | **1.72% VDD, 1.69% VSS (open)** | whole sign-off runs |
| SLVT share of cells | 35% | 14.0% | 3.6% | own check `own-slvt` |
| Partition starting utilization | 56% | 55.8% (sign-off's figure 82.6%) | .. | floorplan check |
| Region density at floorplan | 65% | band 61.4%, column 59.3%, stripes 48-52% (placed) | .. | floorplan check |
| Channels between partitions | 10 um | .. | 9.864 to 9.936 um | own check `own-channels` |
| Clock slew at clock pins | 60 ps | 56.1 ps at SS, 36.9 ps at TT | 57.5 ps at TT | flow and sign-off |
| No 256x128 macro | none | none | none | `check-no-256x128` |
| Cells (estimate: 206,000 as placed) | 24,000 / 14,000 | 21,623 synthesized, 24,182 routed | 10,497 synthesized, 21,205 routed | synthesis, sign-off |

The gain width stays at 14 bits, the top of its range, because the partition
synthesizes to 21,623 cells at that width, the nearest it comes to its 24,000
estimate. The top's own logic lies under its 14,000 estimate, so its planned
size is corrected to about 10,500 cells synthesized (21,200 as routed, with its
clock, repair and port buffers).

The latencies are measured by the latency testbench on the macro write strobes
and the correction register of every line, since neither shows exactly at the
ports.

## What is closed and what is open

Closed:

- RTL of both levels, pipelined for 1.0 GHz, with the rebank onto 96
  `fakeram_256x64` macros. The RTL was frozen at commit `45a3c88`. A later
  RTL change needs a reason from a report, a review or a failing test; the
  two made so far only move assertions (specification, section 10.7).
- Self-checking top-level testbench (ten runs, about 8 s in Verilator), a
  latency testbench, unit tests of the datapath, smoke tests of the partition
  and unit tests of the top. Coverage and mutants of both levels pass.
- Partition: placed, clock tree, routed with no router violation, views written
  one corner to a session, and a whole sign-off run that gives SIGNOFF PASS.
- Top: placed, clock trees balanced to the partition views, routed with no
  router violation, GDS merged with the partitions', and a whole sign-off run
  in which every check but static IR passes, levels included.
- The project's own checks: scan shift through every chain of both levels,
  four-state reset check, SLVT share, floorplan and region density, channel
  widths, both latencies, flat timing across the hierarchy (hold +10.7 ps at
  FF flat against +10.9 ps on the views) and the macro check, all passing.

Open (each is a row of `signoff/pending` with its figure):

- `ruston_slc:ir`: the top's static drop is 1.72% on VDD and 1.69% on VSS
  against its 1.5% share. With the partition's 0.21% the sum is 1.93%, within
  the requirements' 2% for each rail. The worst points are clock leaf buffers
  in the 12 um east and west margins; denser bump rows did not help, so the
  margins' grid is the next change.
- `limit-cells-slc_line` and `limit-cells-ruston_slc`: the locked limits plan
  48,000 and 28,000 cells, twice the requirements' estimates of 24,000 and
  14,000. The size check passes on either figure; the rows record that the
  locked limits misstate the requirements.

Not judged, or resting on estimates:

- The fakeram macro has an abstract view with a typical corner only, so every
  macro timing, power and IR figure is an estimate, and DRC and LVS treat the
  macro as a black box (the kit has no layout for it). ASAP7 has no antenna
  rules. The sign-off DRC checks a sample of windows of the top.
- The workload holds one tone every four cycles per line with the line
  pairing of the sustained run. Adjacent tones of one gain row (t and
  t + 2048) must wait for the write-back, and a line that waits holds up the
  ingress stream for every line behind it; that rate was not measured with
  random pairing.
- Mutants that show only as power (a clock gate's test pin) or on a RAM's
  idle pins are set aside by the sign-off command, and two were proved to
  change no output; no drawn mutant survives.
- `make signoff` has not been run end to end from a clean checkout. Each of
  its stages was run, and CI rebuilds the partition through placement from a
  clean checkout.
- The top's synthesis takes the partition as a black box without its timing
  view, so top paths into the partitions are first timed at placement.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the unit, smoke, top and latency tests, the partition's flow
through placement with its floorplan and scan checks, the equivalence proof of
that placed netlist against the RTL, the early sign-off run of both levels and
the macro check. It takes about 17 minutes.

`make signoff` rebuilds both levels from RTL to GDS and runs the sign-off
command whole on each level, then the project's own checks (`make
own-signoff`: scan shift through every chain, a four-state reset simulation,
SLVT share, utilization and region density, channel widths, both latencies,
flat timing across the hierarchy and the macro check).

The project needs the machine's `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` names with the step each one runs. Open tools are used for
the rest: Verilator, Yosys, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, tone sequencer, design review, integration notes, rebank note |
| `rtl/` | SystemVerilog of both levels (`common`, `line`, `top`) |
| `tb/` | top-level testbench, reference model and simulation models |
| `tests/` | unit, smoke, top and latency tests, and bad inputs of the checks in `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift, and the partition's layout SDC) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `scripts/` | kit copy, floorplan check and the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and `signoff.csv` |
| `tools/` | everything that names the team's four tools |
