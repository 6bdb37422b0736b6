.. ===========================================================================
.. r08_tile_signoff.rst: full sign-off run of the routed tile
.. ===========================================================================

=========================================
r08: full sign-off run of the routed tile
=========================================

``signoff run signoff/mlse_tile.toml -j 4 --record`` at commit 089ed2b, on
the database of run r06 with the final stage's patch fix and the armed
assertions. Every check ran, both modes and the SS, TT and FF corners. The
pending row for the clock slew was added after this run had started, so the
verdict reads FAIL; with the row it is the one open item. The tool's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  crossings    2 of 2 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  corners      11 of 11 items passed, 177 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  macros       7 of 7 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 599 s
   PASS  constrained  19 of 19 items passed, 599 s
   FAIL  clocks       8 of 10 items passed, 599 s
           fail slew/func/TT: 132.53 ps (at most 60), bw_addr_q[2]_reg/CLK; 24 of 3878 pins over
           fail slew/shift/TT: 132.53 ps (at most 60), bw_addr_q[2]_reg/CLK; 24 of 3878 pins over
   PASS  sdc          20 of 20 items passed, 599 s
   PASS  routing      6 of 6 items passed, 700 s
   PASS  bench        15 of 15 items passed, 844 s
   PASS  power        3 of 3 items passed, 845 s
   PASS  rtl          6 of 6 items passed, 854 s
   PASS  coverage     3 of 3 items passed, 887 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mlse_tile (not signed off): 26 passed; failed: clocks; not applicable: frozen, anten

Figures recorded in ``runs/signoff.csv``: setup +34.7 ps and hold +6.8 ps
(worst over corners and modes), power 20.6 mW with each SRAM at 2.0 mW,
static IR drop 0.19% against the tile's 1%, wire length 142.9 mm.

The one failure is the clock slew of 24 clock pins at TT, the buffer-write
edge flops that share a leaf net with the sample buffer's two clock pins.
The clock-tree stage hangs the SRAM pins on the nearest leaf of the
register tree, and that leaf then drives the SRAM's pin load across the
strip beside the buffer. The fix is a buffer of their own for the SRAM
pins, which needs the tile routed again. The check ``levels`` reads N/A,
because the tile holds no hardened block.
