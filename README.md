# portree-mlse

portree-mlse is the burst-mode PAM4 maximum-likelihood sequence detector of one
53.125 Gb/s receive lane, hardened on ASAP7 at 1.107 GHz. It takes 24 equalized
samples per cycle, refines the channel's 16 expected levels from each burst's
preamble, decodes the payload with 32 four-state Viterbi engines in eight
hardened tiles (`mlse_tile`) and emits the decided symbols in stream order. The
top (`portree_mlse`) holds the input aligner, the preamble estimator with its
channel memory, the output reorder and the configuration decoder, with 11 SRAM
macros in all.

<img src="runs/images/r05_portree_mlse_placed.png" width="600" alt="placed top level">

*Top level after global placement: run r05, commit 922ed5d. The eight tiles
are in two rows of four; the channel memory and the two reorder buffers stand
in the east strip.*

**Status: not signed off.** Both levels are placed at full size at the real
clock. Clock trees, routing, GDS and the full `signoff` run are not done yet.

## Targets and measured results

Figures come from the runs named, at the commits in the runs table
(`runs/runs.rst`). Slacks are at SS with 5% OCV and 27 ps setup uncertainty,
after global placement with ideal clocks, so they are estimates of the
routed design. Paths through the SRAMs rest on the platform's typical-only
views with a 10% derate, so they are estimates too.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 1.107 GHz (0.903 ns) | tile WNS +52.9 ps, top WNS +11.1 ps, placed | r01, r05 |
| Add-compare-select loop in one cycle | setup met | +66.0 ps, LVT only, placed | r01 |
| Throughput | at least 23,800 symbols per kcycle | 23,953 | bench `test=workload`, commit a175575 |
| Cells, tile | about 25,000 | 25,927 synthesized, 26,278 placed | r01 |
| Cells, top | about 16,000 | 25,709 synthesized, 27,336 placed | r05 |
| Cells, total | about 216,000 | about 237,600 placed (8 x 26,278 + 27,336) | r01, r05 |
| Tile utilization | 58%, near square | 58.9%, 84.5 x 84.2 um | r01 |
| Channels between tiles | at most 12 um | 10.2 um and 10.8 um | r02 |
| SLVT share | at most 25% of cells | 0% on both levels | r01, r05 |
| Clock insertion and skew | at most 595 ps, skew at most 100 ps | not measured: no clock tree yet | |
| Static IR drop | at most 3% per rail (1% tile, 2% top) | not measured | |
| Level latency | within 8 cycles | 7 edges, held by an RTL assertion | bench, all runs |
| Bit slices intact after routing | every register at its site | at their sites after placement; routing not run | r01 |
| Sign-off at both levels | SIGNOFF PASS | early runs PARTIAL (all judged checks pass) | `make test` |

The top's cell count is 1.6 times the plan's 16,000: the aligner (about 8,100
cells), the estimator (about 4,500) and the reorder (about 3,300) each came out
above their planned sizes, and 5,865 flops are needed for the staging of four
windows, the level registers and the crossing. The count is within the
specification's limit of 32,000 for the top.

## What is closed and what is open

Closed:

- RTL of both levels at full size, with the reference model and the
  self-checking testbench (twelve runs, all passing), coverage and mutants
  passing signoff's bars.
- Both levels synthesized, floorplanned, gridded, scanned (three chains per
  tile, four at the top) and placed at 0.903 ns with non-negative WNS.
- The early sign-off run (lock, taps, sdc, constrained, exceptions) on the
  placed tile and on the top's netlist.

Open:

- Clock trees, hold repair at FF, routing, GDS, hand-off views and the full
  `signoff` run on both levels.
- The project's own scripts that signoff does not cover: the scan shift
  simulation, the four-state reset simulation, flat timing of the hierarchy,
  clock insertion and skew, and the bit-slice sites after routing.
- Mutant survivors: three of the top's draw cannot change an output under
  legal input; six of the tile's draw still need better tests. The RTL
  assertions can fire from a random power-up state before the reset has
  acted. All are described in `doc/verification.rst`.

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

Other targets: `make tile-report` and `make top-report` build each level to
global placement and print its timing summary; `make help` lists the rest.
Each stage saves a database under `build/` and reruns only when the content of
its inputs changes.

## Contents

| Path | Content |
|---|---|
| `doc/` | specification with floorplan and clocking, interface description, verification, design review record |
| `rtl/`, `rtl/models/` | RTL, one module per file, and behavioral models of the SRAM macros |
| `model/` | reference model |
| `tb/`, `tests/` | testbench, model unit tests, generated test cases and their generator |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | synthesis, floorplan, power grid, scan, bit-slice and placement scripts, settings by level |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | runs table, run records and layout pictures |
