.. ===========================================================================
.. r01_tile_trial.rst: first synthesis and placement of the tile
.. ===========================================================================

==========================================
r01: first synthesis and placement, tile
==========================================

Commit 5ea4f98, ``make tile-report`` on six threads, from the RTL at that
commit. It decided the number of engines per tile and the tile's size.

Synthesis
=========

The first synthesis of ``mlse_tile`` at four engines gave these counts.

====================  ======
Kind                  Cells
====================  ======
flop                  3,878
clock gate            10
buffer and inverter   4,426
logic                 17,611
tie                   2
all standard cells    25,927
cell area             3,711 um2
SLVT share            0.0%
====================  ======

An engine is about 830 flops and 4,600 to 5,000 cells, so five engines would
give about 31,000 cells. Four engines come nearest the requirement's 25,000
cells per tile, and ``ENGINES_PER_TILE`` stays at 4. The flops exceed the
plan's 3,100 to 3,250 because of the level registers (896 flops per tile).

Placement
=========

The core was sized from the synthesized area at 58% to 83.4 x 83.2 um (die
84.5 x 84.2 um). Placed utilization is 58.9%. Scan formed three chains of
1,292, 1,293 and 1,293 flops, and the 672 slice registers stayed at their
sites. The timing report's summary:

.. code-block:: text

   setup WNS                          52.9 ps
   setup TNS                           0.0 ps
   ACS loop slack                     66.0 ps
   hold WHS, ideal clocks              9.2 ps
   slew, load, fanout misses             0

The add-compare-select loop closes with LVT cells alone:

.. code-block:: text

   u_engine_3/path_metric[23]_reg/CLK (SDFHx1_ASAP7_75t_L)
   u_engine_3/path_metric[23]_reg/QN (SDFHx1_ASAP7_75t_L)    87.2
   ... two BUFx2 of ten loads, the adders and compares ...
   u_engine_3/path_metric[10]_reg/D (SDFHx1_ASAP7_75t_L)    782.2
   data required time                                       840.7
   slack (MET)                                               58.5

The worst paths overall run from the ``lv_valid`` port into the enables of
the 128 ``lv_data`` input registers (+49.5 to +60 ps) under the tile's
550 ps input budget.

Not run: clock tree, hold repair, routing, IR drop.

.. image:: images/r01_mlse_tile_placed.png
   :width: 320

Cells by engine (engine 0 blue, 1 green, 2 orange, 3 violet), slice columns
red, sample buffer dark grey.
