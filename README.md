# portree-mlse

portree-mlse is the burst-mode PAM4 maximum-likelihood sequence detector of one
53.125 Gb/s receive lane, hardened on ASAP7 at 1.107 GHz. It takes 24 equalized
samples per cycle, refines the channel's 16 expected levels from each burst's
preamble, decodes the payload with 32 four-state Viterbi engines in eight
hardened tiles (`mlse_tile`) and emits the decided symbols in stream order. The
top (`portree_mlse`) holds the input aligner, the preamble estimator with its
channel memory, the output reorder and the configuration decoder, with 11 SRAM
macros in all.

<img src="runs/images/r25_portree_mlse_routed.png" width="640" alt="routed detector top">

*Routed top with its eight tiles, M2 to M7, from the final GDS of run r25
(ECO and final stages at commit eca8a1a). The aligner fills the west
strip, the estimator and the configuration decoder the south strip, and
the channel memory and reorder buffers the east strip.*

**Status: not signed off. RTL frozen at commit 089ed2b.** The tile passes
sign-off (SIGNOFF PASS, setup +18.6 ps, hold +9.9 ps, skew 16.9 ps) and
`signoff run --release`, most recently in run r25 at commit 0c8174e, in a
clone where sign-off's lock check ran, on the tile database that run r24
rebuilt from an empty folder.

Run r25's top (`runs/r25_top_slew_tables.rst`) was built on timing views
whose checks are tables of the pins' slews, with the scan chains stitched
one clock group after another. After its ECO stage it meets setup (+14.2
ps) and hold (+10.2 ps at FF) at sign-off in both modes and at every
corner, and flat through the tiles, and sign-off's drc, lvs, routing, IR
drop, clock, level and equivalence checks pass, as do the scan shift, the
four-state reset and the layout check. Two pins stay over the 320 ps slew
limit (337.3 ps at most), the flat clock skew is 108.5 ps against 100 ps,
and the top's timing views miss the views check by up to 15.3 ps on the
scan ports. The ECO's routing stopped on a pin without an access point and
routed again from the global routes in the same session. That router's
count kept 1,657 markers of the stopped routing, which sign-off's routing
check does not find; the same routing in a session of its own (probe x14)
ended with none and gave the same slews and slacks, and the stage now
routes so. Each open item has its cause in the run record and in
`signoff/pending`.

## Targets and measured results

Figures come from the runs named, at the commits in the runs table
(`runs/runs.rst`). Slacks are at SS with 5% OCV and 27 ps setup uncertainty,
hold at FF with 8 ps, as the sign-off command reads them. Paths through the
SRAMs rest on the platform's typical-only views with a 10% derate, so they
are estimates. The top's figures are those of run r25 after its ECO and
final stages (sign-off run without drc, lock and mutants, drc by itself, and the
project's own checks on its database).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, tile | 1.107 GHz (0.903 ns) | setup +18.6 ps, hold +9.9 ps (signoff, every corner and mode) | r17 |
| Core clock, top | 1.107 GHz (0.903 ns) | setup +14.2 ps, hold +10.2 ps (signoff, every corner and mode); flat through the tiles +14.2 ps setup at SS, +8.4 ps hold at FF | r25 |
| Add-compare-select loop in one cycle | setup met | +49.5 ps routed and flat, LVT only | r25 |
| Throughput | at least 23,800 symbols per kcycle | 23,953 | bench `test=workload` |
| Decode capacity | 32 engines decode 25.6 symbols per cycle (one trellis step a cycle, 6.7% over the 24 arriving) | 24.4 symbols per cycle (32 x 128 / 168), missed: an engine takes a new window 168 cycles after its previous start, 160 steps and 8 cycles between windows, so the margin over 24 arriving is 1.7% | specification 6.3, the start spacing that the aligner enforces |
| Cells, tile | about 25,000 | 25,927 synthesized, 28,610 routed | r17 |
| Cells, top | about 16,000 | 26,045 synthesized, 35,056 placed standard cells | r25 |
| Tile utilization | 58%, near square | 57.9% routed, 87.48 x 86.94 um (7,605.5 um2, goal 7,450 to 7,750) | r17 |
| Channels between tiles | at most 12 um | 10.152 um and 10.260 um | r25 |
| SLVT share | at most 25% of cells | tile 0%, top 1.1% (401 cells swapped by the ECO) | r17, r25 |
| Tile clock | at most 240 ps, skew at most 25 ps | latency 199.8 ps, skew 16.9 ps (signoff) | r17 |
| Clock to a tile pin | at most 300 ps | 262.3 to 275.9 ps | r25 |
| Clock insertion and skew, flat | at most 595 ps, skew at most 100 ps | 506.5 ps, skew 108.5 ps (117.1 ps in r24, 119.4 ps in r23, 170.4 ps in r19) | r25 |
| Clock slew | at most 60 ps (kit) | tile 52.8 ps; top 42.3 ps at TT (signoff) | r15, r25 |
| Static IR drop | 1% tile, 2% top per rail | tile 0.23%; top 1.93% VDD, 1.36% VSS (signoff) | r15, r25 |
| Level latency | within 8 cycles | 7 edges, held by an RTL assertion | bench, all runs |
| Bit slices intact after routing | every register at its site | all 672 of each tile at their sites, in their orientation, fixed | r25 |
| Sign-off at both levels | SIGNOFF PASS | tile: SIGNOFF PASS (r20, r24, and r25 with the lock check, also with `--release`); top: SIGNOFF PARTIAL without drc, lock and mutants, 25 checks passing, lvs, routing, IR drop, clocks, setup and hold among them, slew open on 2 pins (337.3 ps); drc by itself passes, so the two slew pins are the top's only open sign-off item | r25 |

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
- The top from RTL to GDS (runs r24 and r25) on the signed-off tile: clock built in
  groups (a hand-placed trunk to the tiles, a tree per strip, delay buffers
  that balance each group against the tiles' internal latency, balanced
  again on the global routes), each top SRAM on a clock buffer of its own,
  repair at global routing with margins, routing with no violations, and
  sign-off's drc, lvs, routing, IR drop (1.93%), setup, hold, clock slew,
  port skew, levels and register matching passing (r24 and r25).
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
  from the global routes, in a session of its own (commit dc8a3fb; run r25
  routed so in the stopped session, whose count kept the stopped
  routing's 1,657 markers).
- The project's own checks, each seen to fail on a bad input: the scan shift
  through all 28 chains of the routed top, the four-state reset, flat timing
  across the hierarchy in both modes at SS and FF, and the layout check
  (SLVT share, utilization, channels, slices, and sign-off's power sources
  on the top's M9 straps), all passing on runs r24 and r25; the flat clock
  and the views check, which fail there (below).

Open, each listed in `signoff/pending` with its figure:

- Slew on 2 pins of run r25 (337.3 ps at most, against 320 ps), which were
  under the ECO slew step's 272 ps on the routed database and went over
  on the wires of the ECO's second routing from the global routes. Run
  r26 rebuilt r25 from an empty folder with the same figures, and
  sign-off's electrical check fails there on its six slew items alone
  (both modes at SS, TT and FF), while capacitance and port buffers pass.
  Run r24 left 2 pins (333.7 ps).
- The flat clock skew: 108.5 ps in r25 (117.1 ps in r24, 119.4 ps in r23,
  170.4 ps in r19) against 100 ps, with 506.5 ps of insertion. About 47 ps
  is the 5% derate on a 450 ps path, and 48.2 ps lies between the groups'
  late arrivals: the clock stage overshoots its target on the shortest
  trees, since it measures each delay buffer at the root before
  legalization spreads the chain, and the later balances can only add
  delay. The tiles' own flops span 398.0 to 493.7 ps with derate, so
  every top register must arrive by about 498 ps late; the top SRAMs (up to
  506.5 ps) and the latest top flops (500.5 ps) do not. Removing delay
  buffers after legalization (probe x13) narrowed the groups' spread at
  global routing by only 1.4 ps.
- The top's timing views against its layout (`make check-views`): r25's
  models, the first on the tile's slew tables, miss by up to 12.1 ps at SS
  with the constraints' drivers and 15.3 ps with ideal ports, on the scan
  ports (24.0 ps in r24, 39.7 ps in r19), and pass at FF.
- No `make signoff` from a clean checkout has given SIGNOFF PASS. Run r24
  was the first to end: its tile passed, and its top took 1.9 hours of
  stages to global routing, 2.2 hours of detailed routing, 1.6 to 2.3 hours
  for an ECO pass and 1.25 hours of sign-off, longer than the five to
  six hours aimed at. Run r25 cut the clock stage's hold buffers from 6,048
  to 1,871 and global routing from 5,227 to 4,041 s, but its ECO stage
  took 9,395 s, since its routing stopped on DRT-1231 and started again
  from the global routes. The ECO stage's routing visits every part of the
  die in each iteration, so even a small change costs about half an hour
  an iteration at the top.
- Decode capacity: the 32 engines decode 24.4 symbols per cycle, not the
  25.6 that the requirements give, since an engine takes a new window 168
  cycles after its previous start (160 trellis steps and 8 cycles between
  windows). The ports keep up with the 24 symbols a cycle that arrive, at
  a margin of 1.7% in place of 6.7%. The RTL is frozen, and meeting the
  figure needs an engine that starts its next window 160 cycles after the
  last.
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
`check-clock-flat`, `check-layout`, `check-views`, each with a `-bad` twin). It
passes only when each level's verdict line reads SIGNOFF PASS and every own
check passes, and it prints the verdict of each level that does not. It
takes hours.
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
