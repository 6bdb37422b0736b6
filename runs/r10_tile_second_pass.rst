.. ===========================================================================
.. r10_tile_second_pass.rst: tile with its own SRAM clock buffer, resized
.. ===========================================================================

==========================================================
r10: tile with its own SRAM clock buffer and a larger core
==========================================================

``make tile-gds THREADS=6`` from synthesis to GDS, on the working tree that
became the commit of this record (the runs table names it), followed by
``signoff run signoff/mlse_tile.toml -j 4 --record``. Two changes went in
against run r06.

Causes and fixes
================

The sample buffer's two clock pins load a leaf about ten times more than a
flop (25 fF each in its view). Hung on the nearest leaf of the register
tree, they slowed that leaf to 132.5 ps of slew at TT, made the buffer's
clock pin the latest sink (267.9 ps at SS) and the flops on the same leaf
the latest flops (248.1 ps), which gave most of the tile's 78.3 ps of
spread. The clock stage now gives the SRAM a buffer of its own (BUFx8),
placed beside its pins and fed from the net that feeds the nearest leaf
buffer, so that its pins arrive one buffer after the leaf level like the
flops.

The core was sized at 58% of the synthesized area, and the clock tree, scan,
hold buffers and repair added 3.4 points by routing (62.3%). The core is now
sized at 54%, which routed at 57.8%.

Result
======

The table compares the flow's own figures and the project's layout and clock
scripts on the two routed tiles. Clock arrivals are late arrivals at SS with
the 5% derate, from the clock pin, with extracted parasitics.

==============================  ===============  ===============
Figure                          r06              r10
==============================  ===============  ===============
setup WNS, SS                   +34.7 ps         +12.6 ps
hold WNS, FF                    +6.8 ps          +10.5 ps
add-compare-select loop         +52.1 ps         +59.2 ps
router violations               0                0
standard cells                  28,920           28,524
die                             84.5 x 84.2 um   87.5 x 86.9 um
utilization, routed             62.3%            57.8%
latest clock sink               267.9 ps (SRAM)  231.2 ps (SRAM)
latest flop                     248.1 ps         224.4 ps
earliest flop                   189.6 ps         196.5 ps
late-arrival spread             78.3 ps          34.7 ps
==============================  ===============  ===============

Detailed routing took 50 minutes on six threads and seven iterations
(10,324, 1,447, 1,110, 47, 6, 6 and 0 violations). The slack of the worst
setup path fell by 22 ps in the larger core, where the wires between the
engines and the shared logic are longer; it stays positive.

The tile's own clock still misses the 25 ps of spread inside it: the free
edge flops near the clock pin arrive first (196.5 ps) and the SRAM and the
level banks' gated flops last (231.2 and 224.4 ps). The project's clock
script gives:

.. code-block:: text

   ok    latest sink                231.2 ps, limit 240
   FAIL  skew                        34.7 ps, limit 25
         skew with derate            59.4 ps

The first final stage of this run wrote a SPEF in which the new SRAM clock
net bore its buffer's name, and the same script failed on it:

.. code-block:: text

   FAIL  parasitics: 1 SPEF reads with 12 warnings, first: Warning 1652:
         build/mlse_tile/final/mlse_tile.spef line 301116, pin clock_sram_27864:6 not found.

A SPEF reader takes a net's inner node NET:N for a pin of an instance of the
same name. The final stage now renames every net that shares an
instance's name before it writes the database, and the figures above come
from the rerun final stage.

.. image:: images/r10_mlse_tile_routed.png
   :width: 500

Sign-off
========

``signoff run signoff/mlse_tile.toml -j 4 --record`` on this database. A
first run failed only on the pending row of the old clock slew miss, which
no longer matched anything (``nothing fails under the pending row
mlse_tile:clocks:slew/*: remove the row``). With that row and the
utilization row removed, the second run gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  crossings    2 of 2 items passed, 229 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  macros       7 of 7 items passed, 350 s
   PASS  rtl          6 of 6 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 617 s
   PASS  parasitics   3 of 3 items passed, 619 s
   PASS  slack        36 of 36 items passed, 620 s
   PASS  corners      11 of 11 items passed, 620 s
   PASS  coverage     3 of 3 items passed, 620 s
   PASS  bench        15 of 15 items passed, 621 s
   PASS  exceptions   3 of 3 items passed, 992 s
   PASS  constrained  19 of 19 items passed, 992 s
   PASS  clocks       10 of 10 items passed, 992 s
   PASS  sdc          20 of 20 items passed, 992 s
   PASS  power        3 of 3 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1136 s
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  mutants      2 of 2 items passed, 1618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of this run (``runs/signoff.csv``): setup +11.6 ps at SS, hold
+10.5 ps at FF, clock slew at most 54.8 ps, clock skew 23.4 ps at the tile's
own registers as signoff counts it, power 20.6 mW with the sample buffer at
2.0 mW, static IR drop 0.21% against the tile's 1%, wire length 140.7 mm.

Not run on this tile: the top. The top of run r09 was built on the tile of
run r06, so this tile's views, flat timing and flat clock have not been
read through the top.
