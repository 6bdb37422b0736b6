# portree-mlse

portree-mlse is the burst-mode PAM4 maximum-likelihood sequence detector of one
53.125 Gb/s receive lane, hardened on ASAP7 at 1.107 GHz. It takes 24 equalized
samples per cycle, refines the channel's 16 expected levels from each burst's
preamble, decodes the payload with 32 four-state Viterbi engines in eight
hardened tiles (`mlse_tile`) and emits the decided symbols in stream order. The
top (`portree_mlse`) holds the input aligner, the preamble estimator with its
channel memory, the output reorder and the configuration decoder, with 11 SRAM
macros in all.

<img src="runs/images/r06_mlse_tile_routed.png" width="360" alt="routed detector tile">

*Routed detector tile, M2 to M5 (M2 blue, M3 green, M4 orange, M5 red): run
r06, commit 089ed2b. The sample buffer stands at the middle of the west
edge; the four engines fill the quadrants east of it.*

**Status: not signed off. RTL frozen at commit 089ed2b.** The tile is routed
to GDS and its full `signoff` run passes 26 checks and fails only on clock
slew (run r08). The top's first pass has a clock tree and global routing; its detailed
routing left 18,665 violations after the first iteration and did not
converge in the time given to it, so its GDS and sign-off are still open
(run r07).

## Targets and measured results

Figures come from the runs named, at the commits in the runs table
(`runs/runs.rst`). Slacks are at SS with 5% OCV and 27 ps setup uncertainty,
hold at FF with 8 ps. Paths through the SRAMs rest on the platform's
typical-only views with a 10% derate, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.107 GHz (0.903 ns) | routed: setup +34.7 ps, hold +6.8 ps (signoff, every corner and mode) | r06 |
| Core clock, top | 1.107 GHz (0.903 ns) | global route: setup -171.9 ps, hold +4.4 ps; not routed | r07 |
| Add-compare-select loop in one cycle | setup met | +52.1 ps routed (tile alone, extracted), LVT only | r06 |
| Throughput | at least 23,800 symbols per kcycle | 23,953 | bench `test=workload` |
| Cells, tile | about 25,000 | 25,927 synthesized, 28,920 routed | r06 |
| Cells, top | about 16,000 | 25,709 synthesized, 47,189 at global route (with 9,636 hold buffers) | r07 |
| Tile utilization | 58%, near square | 62.3% routed (58.9% placed), 84.5 x 84.2 um | r06 |
| Channels between tiles | at most 12 um | 10.2 um and 10.8 um | r02 |
| SLVT share | at most 25% of cells | 0% on both levels | r06, r07 |
| Tile clock | at most 240 ps, skew at most 25 ps | 267.9 ps, 78.3 ps | r06 |
| Clock insertion and skew, flat | at most 595 ps, skew at most 100 ps | top flops 517 to 693 ps at global route; flat check not run | r07 |
| Clock slew | at most 60 ps (kit) | tile 132.5 ps on 24 pins | r08 |
| Static IR drop | 1% tile, 2% top per rail | tile 0.19%; top not run | r06 |
| Level latency | within 8 cycles | 7 edges, held by an RTL assertion | bench, all runs |
| Bit slices intact after routing | every register at its site | all 672 of each tile at their sites, fixed | r06 |
| Sign-off at both levels | SIGNOFF PASS | tile: 26 checks pass, clock slew fails; top not run | r08 |

The top's cell count is 1.6 times the plan's 16,000 at synthesis: the aligner,
the estimator and the reorder each came out above their planned sizes, and
5,865 flops are needed for the staging of four windows, the level registers
and the crossing. The count is within the specification's limit of 32,000
for the top.

## What is closed and what is open

Closed:

- RTL of both levels at full size, frozen at commit 089ed2b, with the
  reference model and the self-checking testbench (twelve runs, all
  passing), 100% line and branch coverage, mutants passing signoff's bars,
  and gate-level runs of the tile passing.
- The tile from RTL to GDS: clock tree, repair at SS and FF, routing with no
  violations, fill, extraction, hand-off views written one corner per
  session. Its sign-off run passes timing, routing, drc, lvs, IR drop and
  power.
- The project's own checks for the four-state reset, the scan shift of the
  tile's chains, the tile's layout (SLVT share, slices) and their failures
  on bad inputs.

Open, each listed in `signoff/pending` with its figure:

- The tile's clock slew at the sample buffer's leaf, the tile's clock
  budgets (240 ps and 25 ps) and its utilization after routing.
- The top: detailed routing (18,665 violations after the first
  iteration), GDS, views, its full sign-off run, its clock tree (flops up to
  693 ps, 175 ps of spread from the clock gates) and setup at global route
  (-171.9 ps).
- Flat timing and the flat clock check, which need the routed top.
- Mutant survivors, each argued in `doc/verification.rst`.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD and its `sta`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Test

```
make -j 3 test
```

This is what CI runs: the model's unit tests; `signoff run --only
lock,design,bench,coverage,mutants` on both levels; the tile flow through
global placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the floorplan and
scan check on the placed tile and its failure on a bad settings file; and
`signoff run --early` on the placed tile and on the top's netlist.

`make signoff` rebuilds both levels to GDS and the hand-off views
(`make handoff`, into `build/handoff/`), runs the sign-off command on each
level with `--record`, and then the project's own checks and their failing
cases (`check-scan-shift`, `check-reset-x`, `check-flat-timing`,
`check-clock-flat`, `check-layout`, each with a `-bad` twin). It takes hours.
`make tile-gds` and `make top-gds` build one level; `make help` lists the
stages. Each stage saves a database under `build/` and reruns only when the
content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `doc/` | specification with floorplan and clocking, interface description, verification, design review record |
| `rtl/`, `rtl/models/` | RTL, one module per file, and behavioral models of the SRAM macros |
| `model/` | reference model |
| `tb/`, `tests/` | testbench, model unit tests, generated test cases and their generator |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan, bit-slice, placement, clock-tree, routing and finish scripts, settings by level, the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | runs table, run records and layout pictures |
