.. ===========================================================================
.. r06_tile_first_routing.rst: first routed tile
.. ===========================================================================

============================
r06: first routed tile
============================

``make tile-gds THREADS=8``, on the working tree that became the commit of
this record (the runs table names it). The run went from synthesis to GDS
with the clock tree, repair at SS and FF, global and detailed routing on M2
to M5, fill and extraction.

Probe of the first attempt
==========================

The first attempt stopped in global routing. FastRoute spent over ten minutes
in its maze passes and disabled the non-default rule of a clock net to relieve
congestion. A probe of global routing on the clock-tree database with every
layer adjustment at 0.1 gave these lines:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        190892    86978     45.56%        2 /  0 / 19
   M3        265234   129330     48.76%        0 /  1 /  2
   M4        200693    59523     29.66%        2 /  0 / 13
   Total     843124   301168     35.72%        4 /  2 / 35

Usage was low overall, and every overflowed region lay in one column at x = 7.4
to 9.1 um, y = 57 to 81 um, the strip north of the sample buffer. A density
map of that strip showed 90 to 120% of cell area, with 331 scan flops of
``u_engine_1`` (branch-metric, level and fetch registers) and 157 hold
buffers. Those flops belong in the engine's fence, east of the buffer.

Cause and fix
=============

The scan stage replaces each flop by creating its scan twin and deleting the
original, and the twin did not join the original's placement fence. Each
engine therefore lost its 830 flops from the fence, and global placement drew
them toward the sample buffer's pins. The scan stage now adds each twin to the
original's group. After the fix the strip north of the buffer holds only taps,
and the four engine fences hold all their flops.

Two further settings went in with the fix. Global placement is now
routability driven on the tile, and the global-route layer adjustment is 0.2 on
M2 to M5 in place of 0.5 on M2 and 0.3 on M3, whose lost capacity was not
needed once the strip was clear.

Result
======

.. code-block:: text

   setup WNS (SS)                 34.7 ps
   setup TNS (SS)                  0.0 ps
   hold WNS (FF)                   6.8 ps
   hold WNS (SS)                  31.0 ps
   routing violations                0
   stream_gds: build/mlse_tile/final/mlse_tile.gds, 87 cells, 0 errors

The table compares the stages of this run. Slacks are from the flow's own
timer in functional mode (``scan_en`` held at 0).

==================  ==========  ============  ===========  ===========
Figure              placed      clock tree    global rt.   routed
==================  ==========  ============  ===========  ===========
setup WNS, SS       n/r         +37.7 ps      +30.6 ps     +34.7 ps
hold WNS, FF        n/r         +14.1 ps      +9.7 ps      +6.8 ps
standard cells      26,277      28,754        28,920       28,920
utilization         59%         62%           62%          62%
==================  ==========  ============  ===========  ===========

Hold repair added 2,102 buffers after the clock tree and 166 after global
routing, most of them on scan paths from one flop's output to the next
flop's scan input, which repair treats as live. Detailed routing took 52
minutes on eight threads and seven iterations (10,126, 1,762, 1,518, 75, 7, 7
and 0 violations).

Open after this run: utilization grew from 59% to 62% with the clock tree and
hold buffers, above the specification's 58%. The add-compare-select loop
and the clock latency inside the tile are measured by the project's flat
timing and clock scripts, not by this run.

.. image:: images/r06_mlse_tile_routed.png
   :width: 500

Sign-off of this tile
=====================

The first ``signoff run signoff/mlse_tile.toml`` on this database ended in
``SIGNOFF FAIL`` with gatesim, routing, drc, lvs, clocks and record failing.
Three of them had one cause, the final stage wrote the database and the DEF
after extraction, which drops the router's patches:

.. code-block:: text

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
   fail rules/Min_Area/M3: 492 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage now writes them first. With that change alone (the
clock-tree and routed databases were rebuilt from the same scripts and came
out byte for byte the same), ``--only routing,drc,lvs`` gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 90 s
   PASS  routing      6 of 6 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1103 s
   note: 17655 markers lie in 13 rules that stock blocks break too, and are not judged

Gatesim failed in every run from a random or all-ones start, because the top's
RTL assertions judged the tile's outputs in the first cycle, before the reset
copies had settled:

.. code-block:: text

   [1000] %Error: output_reorder.sv:278: Assertion failed in ... g_check_row[1]:
   a tile of row 1 delivered a word without a grant two cycles before

The assertions are now armed only after four consecutive reset cycles, with
the counter and the assertion statements fenced from synthesis, so both
synthesized netlists stay byte for byte the same. ``--only gatesim`` then
passed 24 of 24 items. The remaining misses of the tile are its clock slew
(132.5 ps at TT against 60 ps on 24 of 3,878 clock pins, at the edge flops
that share a leaf with the sample buffer's clock pins), the clock budgets
inside the tile and its utilization, all listed as pending.

Figures of the first full run: setup +34.7 ps (SS), hold +6.8 ps (FF),
static IR drop 0.19% against the tile's 1%, power 20.6 mW with each SRAM at
2.0 mW, mean clock arrival 198 ps at SS.
