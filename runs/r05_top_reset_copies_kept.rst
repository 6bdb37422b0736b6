.. ===========================================================================
.. r05_top_reset_copies_kept.rst: top placement with the reset copies kept
.. ===========================================================================

=============================================
r05: top placement with the reset copies kept
=============================================

Commit 922ed5d, ``make top-report THREADS=10``, tile views
from the tile's placement (identical to run r01).

The netlist now holds the five unit copies ``g_copy[0..4].stage_reg`` and
eight tile reset flops ``g_tile_reset[0..7].stage_reg``, and the placer puts
each beside its loads.

.. code-block:: text

   setup WNS                              11.1 ps
   setup TNS                               0.0 ps
   setup WNS, fab_clk                    702.5 ps
   hold WNS, ideal clocks                 11.5 ps
   setup endpoints failing                   0
   cells, top                            27336

===================  ========  ========  =========  ========
Figure               r02       r03       r04        r05
===================  ========  ========  =========  ========
reset flops (core)   1         1         1          5 + 8
setup WNS            -5.9 ps   +0.5 ps   -274.2 ps  +11.1 ps
setup TNS            -40.8 ps  0         not read   0
top cells, placed    27,410    27,428    27,284     27,336
===================  ========  ========  =========  ========

The top synthesizes to 25,709 cells with 5,865 flops. Placement still packs
most top logic into the south strip under the tiles' west and south pins and
leaves the upper west strip nearly empty, because the aligner writes into all
eight tiles, whose buffer write pins sit on each tile's west edge across the
whole die. Only about 6 um separate tile 3 from the channel memory's pins;
routing there has not been checked.

Not run: clock tree, hold at FF, routing, IR drop, full sign-off.

.. image:: images/r05_portree_mlse_placed.png
   :width: 600
