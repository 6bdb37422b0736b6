# portree-mlse

portree-mlse is the burst-mode PAM4 maximum-likelihood sequence detector of one
53.125 Gb/s receive lane, hardened on ASAP7 at 1.107 GHz. It takes 24 equalized
samples per cycle, refines the channel's 16 expected levels from each burst's
preamble, decodes the payload with 32 four-state Viterbi engines in eight
hardened tiles (`mlse_tile`) and emits the decided symbols in stream order. The
top (`portree_mlse`) holds the input aligner, the preamble estimator with its
channel memory, the output reorder and the configuration decoder, with 11 SRAM
macros in all.

<img src="runs/images/r24_portree_mlse_routed.png" width="640" alt="routed detector top">

*Routed top with its eight tiles, M2 to M7, from the final GDS of run r24
(second ECO pass and final stage at commit d5bf861). The aligner fills the
west strip, the estimator and the configuration decoder the south strip,
and the channel memory and reorder buffers the east strip.*

**Status: not signed off. RTL frozen at commit 089ed2b.** The tile passes
sign-off (SIGNOFF PASS, setup +18.6 ps, hold +9.9 ps, skew 16.9 ps), most
recently in run r24, the first `make signoff` from a clean clone, which
rebuilt it from an empty folder to the same netlist as runs r17 and r20, and
it passes `signoff run --release` on that database.

Run r24's top (`runs/r24_clean_signoff.rst`) was routed with no violation
and taken through the ECO stage twice from the same routed database. After
the second pass it meets setup (+26.2 ps) and hold (+0.8 ps at FF) at
sign-off in both modes and at every corner, and flat through the tiles, and
drc, lvs, IR drop, clock slew, port skew, the scan shift, the four-state
reset and the layout check pass. Two pins stay over the 320 ps slew limit
(333.7 ps at most), pushed there by the pass's own changes, the flat clock
skew is 117.1 ps against 100 ps, and the top's timing views miss the
views check by up to 24.0 ps on the scan ports of the tiles' chains. Each
has its cause in the run record and in `signoff/pending`.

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
are estimates. The top's figures are those of run r24 after its second ECO
pass and final stage (sign-off run and the project's own checks on its
database).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.107 GHz (0.903 ns) | setup +18.6 ps, hold +9.9 ps (signoff, every corner and mode) | r17 |
| Core clock, top | 1.107 GHz (0.903 ns) | setup +26.2 ps, hold +0.8 ps (signoff, every corner and mode); flat through the tiles +26.2 ps setup at SS, +0.8 ps hold at FF | r24 |
| Add-compare-select loop in one cycle | setup met | +49.5 ps routed and flat, LVT only | r24 |
| Throughput | at least 23,800 symbols per kcycle | 23,953 | bench `test=workload` |
| Cells, tile | about 25,000 | 25,927 synthesized, 28,610 routed | r17 |
| Cells, top | about 16,000 | 26,045 synthesized, 40,664 placed standard cells | r24 |
| Tile utilization | 58%, near square | 57.9% routed, 87.48 x 86.94 um (7,605.5 um2, goal 7,450 to 7,750) | r17 |
| Channels between tiles | at most 12 um | 10.152 um and 10.260 um | r24 |
| SLVT share | at most 25% of cells | tile 0%, top 3.3% (1,353 cells swapped by the ECO) | r17, r24 |
| Tile clock | at most 240 ps, skew at most 25 ps | latency 199.8 ps, skew 16.9 ps (signoff) | r17 |
| Clock to a tile pin | at most 300 ps | 251.4 to 262.6 ps | r24 |
| Clock insertion and skew, flat | at most 595 ps, skew at most 100 ps | 505.1 ps, skew 117.1 ps (119.4 ps in r23, 170.4 ps in r19) | r24 |
| Clock slew | at most 60 ps (kit) | tile 52.8 ps; top 45.6 ps at TT (signoff) | r15, r24 |
| Static IR drop | 1% tile, 2% top per rail | tile 0.23%; top 1.93% VDD, 1.36% VSS (signoff) | r15, r24 |
| Level latency | within 8 cycles | 7 edges, held by an RTL assertion | bench, all runs |
| Bit slices intact after routing | every register at its site | all 672 of each tile at their sites, in their orientation, fixed | r24 |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS (r20, and r24 from a clean clone, also with `--release`); top: SIGNOFF FAIL with 26 checks passing, drc, lvs, routing, IR drop, setup and hold among them, slew open on 2 pins (333.7 ps), and the clock check failing only on a pending row that its clone still held for the clock slew, which passes | r20, r24 |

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
- The top from RTL to GDS (run r24) on the signed-off tile: clock built in
  groups (a hand-placed trunk to the tiles, a tree per strip, delay buffers
  that balance each group against the tiles' internal latency, balanced
  again on the global routes), each top SRAM on a clock buffer of its own,
  repair at global routing with margins, routing with no violations, and
  sign-off's drc, lvs, routing, IR drop (1.93%), setup, hold, clock slew,
  port skew, levels and register matching passing.
- An ECO stage on the routed database at both levels, with extraction in
  a session of its own (run r14 found that extraction in the ECO session
  breaks the router). At the top it first moves far clock sinks to the
  nearest leaf, gives each pin over the slew limit on the extracted wires
  a tie cell of its own on a constant net or a repeater halfway from its
  driver, and balances the clock groups again on the extracted wires. It
  then swaps the cells of each failing path to another threshold voltage,
  which keeps every wire (run r21 on the tile, runs r19 and r24 on the
  top), and only what that leaves is buffered and routed again. When the
  router finds a pin without an access point, every wire is routed again
  from the global routes.
- The project's own checks, each seen to fail on a bad input: the scan shift
  through all 28 chains of the routed top, the four-state reset, flat timing
  across the hierarchy in both modes at SS and FF, and the layout check
  (SLVT share, utilization, channels, slices, and sign-off's power sources
  on the top's M9 straps), all passing on run r24; the flat clock and the
  views check, which fail there (below).

Open, each listed in `signoff/pending` with its figure:

- Slew on 2 pins of run r24 (333.7 ps at most, against 320 ps), which were
  under the limit before its second ECO pass and over it after. The ECO's
  slew step now takes every pin within its 15% margin of the limit.
- The flat clock skew: 117.1 ps in r24 (119.4 ps in r23, 170.4 ps in r19)
  against 100 ps, with 505.1 ps of insertion. About 47 ps is the 5% derate
  on a 450 ps path, and 58.3 ps lies between the groups' late arrivals: the
  clock stage overshoots its target on the shortest trees (the
  configuration decoder's, delayed from 224 to 505 ps), and the later
  balances can only add delay. Removing delay buffers from a late group is
  the next step.
- The top's timing views against its layout (`make check-views`): r24's
  models miss by up to 24.0 ps on the scan ports of the tiles' chains (39.7
  ps in r19), because the tile's model held each check for one ideal slew.
  The models now hold tables of the data and clock slews (the tile's views
  check falls from 8.6 to 3.0 ps), and run r25 is the first top built on
  them.
- No `make signoff` from a clean checkout has given SIGNOFF PASS. Run r24
  was the first to end: its tile passed, and its top took 1.9 hours of
  stages to global routing, 2.2 hours of detailed routing, 1.6 to 2.3 hours
  for an ECO pass and 1.25 hours of sign-off, longer than the five to
  six hours aimed at. Run r25 cut the clock stage's hold buffers from 6,048
  to 1,871 and global routing from 5,227 to 4,041 s, and its detailed
  routing ended with no violation; its ECO stage has not run.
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

`make -j 3 signoff` rebuilds both levels to GDS and the hand-off views
(`make handoff`, into `build/handoff/`), runs the sign-off command on each
level with `--record` (the tile's beside the top's build), and the
project's own checks beside the top's sign-off (`check-scan-shift`, `check-reset-x`, `check-flat-timing`,
`check-clock-flat`, `check-layout`, `check-views`, each with a `-bad` twin). It takes hours.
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
