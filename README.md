# portree-mlse

portree-mlse is the burst-mode PAM4 maximum-likelihood sequence detector of one
53.125 Gb/s receive lane, hardened on ASAP7 at 1.107 GHz. It takes 24 equalized
samples per cycle, refines the channel's 16 expected levels from each burst's
preamble, decodes the payload with 32 four-state Viterbi engines in eight
hardened tiles (`mlse_tile`) and emits the decided symbols in stream order. The
top (`portree_mlse`) holds the input aligner, the preamble estimator with its
channel memory, the output reorder and the configuration decoder, with 11 SRAM
macros in all.

<img src="runs/images/r19_portree_mlse_routed.png" width="640" alt="routed detector top">

*Routed top with its eight tiles, M2 to M7, from the final GDS of run r19
(ECO and final stages at commit 83b51de). The aligner fills the west strip,
the estimator and the configuration decoder the south strip, and the
channel memory and reorder buffers the east strip.*

**Status: not signed off. RTL frozen at commit 089ed2b.** The tile passes
sign-off (SIGNOFF PASS, setup +18.6 ps, hold +9.9 ps, skew 16.9 ps), most
recently in run r24, the first `make signoff` from a clean clone, which
rebuilt it from an empty folder to the same netlist as runs r17 and r20, and
it passes `signoff run --release` on that database.

Run r24's top (`runs/r24_clean_signoff.rst`) was routed with no violation
and taken through the ECO stage, whose routing also ended with no
violation. Its sign-off after the first ECO pass reads SIGNOFF FAIL with 25
checks passing, drc, lvs, IR drop (1.93% on VDD), clock slew (46.3 ps at TT)
and port skew among them, and three failures, each traced to its cause:
the tiles' constant `ws_engine[2]` pins fed across the die through a buffer
(1,252 ps of slew), nine reorder pins on nets whose wire runs more than
twice their pins' distance (371 ps), and one hold miss of 4.1 ps at FF
behind a clock gate whose delay buffer the ECO's parasitics step missed.
The ECO stage now has a slew step and the parasitics fix, and a second ECO
pass on the same routed database was running when this was written.

Run r25 (`runs/r25_top_slew_tables.rst`) rebuilds the top on timing views
whose checks and clock-to-output arcs are tables of the pins' slews, with
the top's scan chains stitched one clock group after another and the
constants' buffers removed at the floorplan. Its clock stage placed 1,871
hold buffers (r24: 6,048), and its global routing ended at -8.5 ps setup
and +14.0 ps hold at FF (r24: -31.3 ps and +8.1 ps).

## Targets and measured results

Figures come from the runs named, at the commits in the runs table
(`runs/runs.rst`). Slacks are at SS with 5% OCV and 27 ps setup uncertainty,
hold at FF with 8 ps, as the sign-off command reads them. Paths through the
SRAMs rest on the platform's typical-only views with a 10% derate, so they
are estimates. The top's figures are those of run r19 after its ECO and
final stages (sign-off run and the project's own checks on its database).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.107 GHz (0.903 ns) | setup +18.6 ps, hold +9.9 ps (signoff, every corner and mode) | r17 |
| Core clock, top | 1.107 GHz (0.903 ns) | setup +18.6 ps, hold +8.1 ps (signoff, every corner and mode); flat through the tiles +3.5 ps setup at SS, +8.3 ps hold at FF | r19 |
| Add-compare-select loop in one cycle | setup met | +49.5 ps routed and flat (tile of r15), LVT only | r15, r16 |
| Throughput | at least 23,800 symbols per kcycle | 23,953 | bench `test=workload` |
| Cells, tile | about 25,000 | 25,927 synthesized, 28,610 routed | r17 |
| Cells, top | about 16,000 | 26,045 synthesized (r18), 37,155 placed cells (r16) | r16, r18 |
| Tile utilization | 58%, near square | 57.9% routed, 87.48 x 86.94 um (7,605.5 um2, goal 7,450 to 7,750) | r17 |
| Channels between tiles | at most 12 um | 10.152 um and 10.260 um | r16 |
| SLVT share | at most 25% of cells | tile 0%, top 2.5% (1,023 cells swapped by the ECO) | r17, r19 |
| Tile clock | at most 240 ps, skew at most 25 ps | latency 199.8 ps, skew 16.9 ps (signoff) | r17 |
| Clock to a tile pin | at most 300 ps | 252.8 to 288.0 ps | r19 |
| Clock insertion and skew, flat | at most 595 ps, skew at most 100 ps | 493.2 ps, skew 119.4 ps (routed database of r23 before its ECO; 170.4 ps in r19) | r23 |
| Clock slew | at most 60 ps (kit) | tile 52.8 ps; top 43.7 ps at sign-off (r19), 75.0 ps on 3 pins of r23 before its ECO | r15, r19, r23 |
| Static IR drop | 1% tile, 2% top per rail | tile 0.23%; top 1.77% VDD, 1.28% VSS (routed database of r23 before its ECO; 3.47% VDD in r19) | r15, r23 |
| Level latency | within 8 cycles | 7 edges, held by an RTL assertion | bench, all runs |
| Bit slices intact after routing | every register at its site | all 672 of each tile at their sites, fixed | r15 |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS (r20, and r24 from a clean clone); top (r19): SIGNOFF FAIL with 24 checks passing, drc, lvs, routing, setup and hold among them, while slew on 8 pins, port skew at the reorder's outputs and IR drop on VDD fail | r20, r24, r19 |

The top's cell count is 1.6 times the plan's 16,000 at synthesis: the aligner,
the estimator and the reorder each came out above their planned sizes, and
5,859 flops are needed for the staging of four windows, the level registers
and the crossing. The count is within the specification's limit of 32,000
for the top.

## What is closed and what is open

Closed:

- RTL of both levels at full size, frozen at commit 089ed2b, with the
  reference model and the self-checking testbench (twelve runs, all
  passing), 100% line and branch coverage, mutants passing signoff's bars,
  and gate-level runs of both levels passing.
- The tile from RTL to GDS with SIGNOFF PASS (run r17, from an empty folder): clock tree with its
  own buffer for the sample buffer and delay buffers that balance its
  leaves (spread 17.9 ps), repair at SS and FF, routing with no violations,
  an ECO stage on the routed database, fill, extraction, hand-off views
  written one corner per session, utilization 57.9%.
- The top from RTL to GDS (run r16) on the signed-off tile: clock built in
  groups (a hand-placed trunk to the tiles, a tree per strip, delay buffers
  that balance each group against the tiles' internal latency, the tile
  pairs balanced again on the global routes), each top SRAM on a clock
  buffer of its own, repair at global routing with margins, routing with
  no violations, and sign-off's drc, lvs, routing, IR drop (1.89%), port
  skew, levels and register matching passing.
- An ECO stage on the routed database at both levels, with extraction in
  a session of its own (run r14 found that extraction in the ECO session
  breaks the router). It first swaps the cells of each failing path to
  another threshold voltage, which keeps every wire (run r21 on the tile,
  run r19 on the top), and only what that leaves is buffered and routed
  again. At the top it first moves far clock sinks to the nearest leaf and
  balances the clock groups again on the extracted wires. When the router
  finds a pin without an access point, every wire is routed again from the
  global routes.
- The project's own checks, each seen to fail on a bad input: the scan shift
  through all 28 chains of the routed top, the four-state reset, flat timing
  and the flat clock, and the layout check (SLVT share, utilization,
  channels, slices, and sign-off's power sources on the top's M9 straps).

Open, each listed in `signoff/pending` with its figure:

- Slew on 12 pins at SS on r23's routed database before its ECO (worst
  395.8 ps against 320 ps), which the ECO's design-rule repair, now at a
  15% margin, is to remove (r19's ECO, at no margin, left 8 pins).
- Clock slew on three pins of one west-strip leaf in r23 (75.0 ps at TT
  against 60 ps), from a flop 46.4 um from its leaf buffer. The tree
  builder formed the same leaf at a cluster diameter of 30 um, so the ECO
  stage moves such sinks to the nearest leaf; not yet measured on a routed
  top.
- The flat clock skew: 119.4 ps on r23's routed database (170.4 ps in
  r19), against 100 ps. Every group came 15 to 67 ps earlier on the
  extracted wires than on the global routes, and the balances had counted
  the tile's latency 30 to 38 ps short. The ECO stage now balances on the
  extracted wires with the measured latency; not yet measured on a routed
  top.
- The top's timing views against its layout (`make check-views`): every
  port of r19's models is within 0.3 ps of the layout with ideal ports,
  except the scan ports of the tiles' chains (up to 39.7 ps), because the
  tile's model is written at ideal port slews while those pins see up to
  374 ps at the top. The models now carry the kit's 320 ps input slew
  limit, so that the top repairs those nets. The tile's views pass.
- One `make signoff` from a clean checkout has not ended. Run r24 is the
  first: its tile passed, and its top was routed with no violation after
  1.9 hours of stages to global routing (5,227 s of them global routing) and
  7,843 s of detailed routing. With the ECO stage's own full routing pass
  and sign-off, the run is longer than the five to six hours aimed at.
- The clock stage places about 6,000 hold buffers on the aligner's scan
  inputs for the shift mode (5,888 in r24), where chains stitched by place
  cross between the gated and ungated trees. Chains stitched one clock group
  after another took the clock stage to 1,920 hold buffers in probe x12;
  that change changes the top's placement stage and is not yet in the flow.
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
lock,design,bench,coverage,mutants` on both levels, the tile's with a second
bench at its own ports; the tile flow through
global placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the floorplan and
scan check on the placed tile and its failure on a bad settings file; and
`signoff run --early` on the placed tile and on the top's netlist. Each
target leaves a mark when it passes, and CI's closing line counts the
targets of its run that passed and that failed or did not run.

`make -j 2 signoff` rebuilds both levels to GDS and the hand-off views
(`make handoff`, into `build/handoff/`), runs the sign-off command on each
level with `--record` (the tile's beside the top's build), and then the project's own checks and their failing
cases (`check-scan-shift`, `check-reset-x`, `check-flat-timing`,
`check-clock-flat`, `check-layout`, each with a `-bad` twin). It takes hours.
`make tile-gds` and `make top-gds` build one level; `make help` lists the
stages. Each stage saves a database under `build/` and reruns only when the
content of its inputs changes. The thread counts are fixed in the Makefile
(tile 8, top 12), since the placer and router repeat a run exactly only at
the same count.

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
