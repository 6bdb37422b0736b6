.. ===========================================================================
.. r07_top_first_pass.rst: first pass of the top through global routing
.. ===========================================================================

==================================================
r07: first pass of the top through global routing
==================================================

``make top-final TILE_DB_TARGET= THREADS=8`` at commit 089ed2b, with the
views written from the routed tile of run r06 in one session per corner.
The run reached detailed routing twice, and the two attempts overlapped in
one folder. The first attempt kept running, and its first three iterations
took 39, 46 and 28 minutes (shared with the second attempt and the tile's
sign-off) and left 18,665, 4,066 and 3,273 violations, and its fourth
iteration was at 1,088 violations when the session ended. The second
attempt capped the router with ``-droute_end_iter 1``, which counts from 0,
ended iteration 0 after about 52 minutes with the same 18,665 violations,
and was stopped in iteration 1. No top GDS, final database or sign-off run
exists from this pass.

Clock tree
==========

The tile's timing views carry its internal latency as a clock-tree path
(``max_clock_tree_path`` 235.7 ps at SS), and the tree builder balanced the
top's register tree against it by inserting 66 delay buffers at the tree's
root. The tiles' clock pins, the 21 clock gates and the tiles' flops went on
the builder's macro tree. Arrivals at SS, each the mean of early and late,
with placement parasitics after the tree:

.. code-block:: text

   tile_pin     n=    8 min   346.5 max   380.3 mean   362.0
   icg          n=   21 min   504.1 max   554.6 mean   519.9
   sram         n=    5 min   617.2 max   661.3 mean   641.8
   flop         n= 5715 min   516.6 max   693.0 mean   612.8

The builder treats each clock gate like a macro without internal latency and
balances its pin to the tiles' flops, about 520 ps, and then grows the gated
tree below it, so the aligner's staging flops come about 175 ps later than
the ungated ones. The tiles' pins are at 346 to 380 ps against the plan's
300 ps, and the latest top flop at 693 ps against the 595 ps cap.

Repair
======

Setup repair after the tree took the worst slack from -125.4 ps to -28.5 ps. Hold repair at FF found -155.1 ps at the sample input
registers (the inputs count from the mean arrival, and these registers are
clocked late), inserted 7,480 buffers and stopped at its buffer limit:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7480 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The clock-tree stage now carries on past that limit. On global-route
parasitics setup repair took the worst slack from -130.6 ps to -75.1 ps, and
the 2,156 hold buffers that followed, which cleared hold, took it back to
-171.9 ps.

==================  ============  ============
Figure              clock tree    global rt.
==================  ============  ============
setup WNS, SS       -28.5 ps      -171.9 ps
setup TNS, SS       -287.4 ps     -18,044 ps
hold WNS, FF        -59.2 ps      +4.4 ps
instances           44,870        47,189
==================  ============  ============

Global routing finished without overflow, since the stage stops on any. The
worst setup paths after it end at the estimator's partial sums
(``u_preamble_estimator.partial[7][5]_reg``, -171.9 ps), between registers
whose clocks differ by the spread above.

Next pass
=========

The spread of the top's own flops is the cause to remove first: the clock
gates must reach their flops at the register tree's latency, not at the
tiles'. The tile pins need a faster trunk (wider buffers on M5 and upper
layers) to meet 300 ps, and the tile's own tree misses 240 ps and 25 ps of
skew (run r06), so the total cannot meet 595 ps until both are fixed.

The router's violations after iteration 0 (18,665) are about twice the
tile's after its own first iteration (10,126) at 1.6 times the cells, and
they fell by three quarters in the next iteration, so the router converges
but slowly. The hold buffers of this pass, 9,636 at the top, and the
congestion they add in the strips are the first suspects. They go away with
the clock tree above.

Not run: detailed routing to the end, GDS, the top's full sign-off, flat
timing and the flat clock check on routed netlists.
