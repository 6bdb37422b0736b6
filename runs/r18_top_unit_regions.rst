.. ===========================================================================
.. r18_top_unit_regions.rst: top units fenced into strips, tree per unit
.. ===========================================================================

==============================================================
r18: top units fenced into their strips, a clock tree per unit
==============================================================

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

The stage then ran again from the clock-tree database at commit 788a422 and
ended after 3,972 s. Its hold repair found 2,142 endpoints and inserted
2,163 buffers, and 12 clock drivers were sized up. The closing setup repair
could not recover what the hold buffers and the final legalization cost:

.. code-block:: text

   [INFO RSZ-0046] Found 2142 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2163 hold buffers.
   [INFO RSZ-0094] Found 215 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup WNS (SS)                -66.3 ps
   setup TNS (SS)               -586.3 ps
   hold WNS (FF)                 -13.7 ps
   hold WNS (SS)                   7.4 ps

The worst paths now lie inside the aligner's region. The worst runs from
``u_input_aligner/fine_shift[1]_reg`` to a staging block register: an
``AOI21x1`` drives 52.9 fF of wire to its repeater at 669 ps of slew (203
ps of cell delay and 234 ps at the repeater), and the capture flop behind a
clock gate sees its clock 72 ps earlier than the launch (467.6 against
395.3 ps at SS with derate). 58 pins break the slew limit, the worst at
789 ps. The aligner's 11,875 cells fill its 23.4 um wide strip to 71% with
the placer's padding, and the hold buffers and the final legalization then
had to find room in it, so a net inside the unit can run the length of the
strip. The gated group (3,024 flops behind the aligner's clock gates)
arrives 431 to 474 ps on the global routes, against 449 to 465 ps for the
aligner's free flops.

Results
=======

The table compares the global-route figures with run r16, on each run's
own estimates (r16 on the kit's layer values, r18 on the fitted ones).

=============================  ===============  ===============
Figure                         r16              r18
=============================  ===============  ===============
placed setup, ideal clocks     not read         +13.3 ps
setup WNS, SS                  -45.1 ps         -66.3 ps
setup TNS, SS                  -293.4 ps        -586.3 ps
hold WNS, FF                   +6.4 ps          -13.7 ps
hold buffers                   2,538            2,163
top flops' clock, CTS          431 to 553 ps    450 to 498 ps
top flops' clock, global       445 to 561 ps    431 to 515 ps
global-route stage             44 min           66 min (and 2 h stopped)
=============================  ===============  ===============

The run was not routed. The unit regions took the estimator's paths out
of the worst list, and the clock stage now balances the top's flops to
within 48 ps, but the aligner's strip is too narrow for the aligner with
its repair and hold buffers, and the gated and free aligner flops part on
the global routes.

Cells added by placement and repair
===================================

Synthesis gives 26,045 cells. Placement added 4,034 (port buffers,
repeaters on long wires and setup repair, 10,045 buffers and inverters
against 6,015), for 30,079 top cells besides 9,101 taps and endcaps and the
11 macros and 8 tiles. The clock stage brought the database to 45,547
instances (clock tree, 56 delay buffers, and its own hold repair), and the
global-route stage to 48,367 (138 tie cells, 405 repeaters for slew, 2,163
hold buffers and the setup repair).

Next
====

* Give the aligner a wider region: the west strip and the south-west part
  of the south strip, or a lower region density, so that its repair and
  hold buffers find room beside their nets; judge it at global routing.
* Balance the gated and free groups again on the global routes, as the
  tile pairs are.
* The hold repair at three corners takes 35 minutes at 15 ps; a make
  signoff within five hours needs the global-route stage under an hour.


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
