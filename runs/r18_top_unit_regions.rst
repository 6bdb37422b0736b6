.. ===========================================================================
.. r18_top_unit_regions.rst: top units fenced into strips, tree per unit
.. ===========================================================================

=============================================================
r18: top units fenced into their strips, a clock tree per unit
=============================================================

``make top-gds TILE_DB_TARGET= -o tile-gds`` from an empty top folder, on
the tile of run r17, at twelve threads and the scripts of commit b6785a9.
The global-route stage was stopped after two hours in its hold repair (see
below) and run again from the run's clock-tree database at commit 788a422
(``make top-grt`` with every earlier stage held by ``-o``). Three probes at
three and four threads on run r15's tile views (``build/top_x1`` to
``top_x3``) went to placement first.

Cause and fix
=============

In run r16 the placer spread the aligner along the south strip (its cells'
centre at x = 102 um, y = 16 um) and put the estimator at x = 324 um, so
the worst routed path ran about 220 um from the aligner's sample register
``u_input_aligner.sample_data[126]`` into the estimator's ``partial[1][5]``
(-35.3 ps). The floorplan set no region, and one clock tree per strip
reached the top's flops 431 to 553 ps late, with the tile reset copies on a
15-sink tree across the die (clock slew 166.9 ps).

* Regions. Each top unit is fenced for global placement into the strip
  that its data flow gives it, sized from its cells at 50% density, clear
  of the macros (specification, section 12.3). The sample pins move to the
  lower part of the west edge, beside the aligner's region and the
  estimator's at the south-west corner.
* Probe ``top_x1`` fenced the flattened netlist, whose combinational cells
  joined a unit by a breadth-first walk from the flops. The placer first
  stopped at once on every fence:

  .. code-block:: text

     [INFO GPL-0019] Utilization:                    -4.041 %
     [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The placer counts every fixed object of the die (tiles, SRAMs, taps and
  keep-outs, 76,175 um2) against each fence's free area. The fenced
  placement now runs in a session of its own on a copy without the macros,
  taps and blockages, and the design takes its cells' places from it. The
  probe then placed, but at -620.5 ps (668 endpoints): reorder paths ran to
  the west strip and back through gates that the mapper had shared between
  the aligner and the reorder, such as ``_25093_`` (OR3 with inputs from
  the aligner's staging and the reorder's descriptor), which the walk gave
  to the aligner.
* Synthesis now keeps the aligner, the estimator and the reorder as modules
  (26,045 cells against 25,637 flattened). Probe ``top_x2`` and this run
  placed at +13.3 ps setup on ideal clocks, no endpoint failing.
* Clock groups. Each unit gets a tree of its own, read from the unit that
  the floorplan gives each cell, with the gates' net and the tile trunk as
  before. The tile reset copies join the unit of their cells and so lose
  their tree across the die.
* Global route. Per-layer R and C fitted to run r16's extraction, a second
  setup repair after hold buffering and clock driver sizing, and hold
  repaired at SS, TT and FF.

The placed top, each unit in its colour (aligner blue, estimator red, reset
control cyan, configuration unit violet, channel memory control orange,
reorder green, repair buffers grey), run r18 at commit b6785a9:

.. image:: images/r18_portree_mlse_placed_units.png
   :width: 640

Clock tree
==========

The clock stage placed 56 delay buffers (of its limit of 60), the reset
control's group needing the most (139 ps before balance). After balance:

.. code-block:: text

   clock groups after balance
     tiles                      8 sinks, late arrival  464.9 to  468.2 ps
     gates                   3024 sinks, late arrival  450.2 to  487.0 ps
     input_aligner            863 sinks, late arrival  469.5 to  483.0 ps
     preamble_estimator       667 sinks, late arrival  469.5 to  476.7 ps
     reset_control              8 sinks, late arrival  487.1 to  487.8 ps
     config_unit              153 sinks, late arrival  489.6 to  491.4 ps
     channel_memory           280 sinks, late arrival  488.8 to  492.8 ps
     output_reorder           719 sinks, late arrival  465.9 to  498.3 ps

On the global routes with the fitted layer values the groups moved apart
again, 431.0 to 515.1 ps (gates earliest, channel memory latest), and the
stage rebalanced the tile pairs only, with three delay buffers. The fitted
values come from signal nets. Clock nets extracted 0.74 to 0.88 of the
kit's capacitance per um on M3 to M5 in run r16, so the clock estimate on
the fitted values is the less certain one.

Global route
============

First routing, then the setup repair, on the fitted values:

.. code-block:: text

   setup WNS (SS)                -58.9 ps
   setup TNS (SS)              -1535.0 ps
   hold WNS (FF)                  -7.8 ps
   hold WNS (SS)                   6.2 ps
          0* | ... | -58.928 | -128.4 | -1461.8 | 191 | u_channel_memory.memory_data\[108\]_reg/D
        668* | ... |  31.744 |    0.0 |     0.0 | 191 | u_channel_memory.memory_data\[19\]_reg/D

The repair reached +31.7 ps of the 50 ps margin in about ten minutes. The
hold repair at 30 ps on three corners that followed had not ended after two
hours (r16's whole repair at 15 ps on two corners took 40 minutes), so the
stage was stopped. Its hold margin is back to 15 ps, on all three corners.

ECO routing
===========

The top's ECO of run r16 cost a full detailed-routing pass per iteration.
A probe on run r15's routed tile marked every signal net's wire as fixed
(``setWireType FIXED``), removed the wires of 16 two-pin nets and routed
again. Iteration 0 still took about 15 minutes at three threads and reached
87 violations by 30%, as a full pass does: the router rips up and reroutes
every net of each region in its first iterations and has no incremental
mode in this version. Limiting the ECO's routing to the changed nets is
therefore not possible with this router, and the flow instead aims at a
routed database that needs no ECO, as the tile of run r17 did.
