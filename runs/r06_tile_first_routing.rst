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
