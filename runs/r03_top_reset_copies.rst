.. ===========================================================================
.. r03_top_reset_copies.rst: top placement with copied reset stages
.. ===========================================================================

===================================================
r03: top placement with reset copies (merged again)
===================================================

Commit 2236687, ``make top-report THREADS=8``, tile views from run r01.

The RTL gave five copies of the core reset's last stage (configuration
crossing, aligner, estimator, channel memory, output reorder) in place of the
single flop that failed in run r02. The bench passed all twelve runs before
the run.

A later look at the synthesized netlist showed that synthesis had merged the
five copies and the original last stage back into one flop
(``core_copy[0]_reg``), since all have the same input. The reset still left
from a single flop, and the gain below comes from a changed placement, not
from the fix. Run r04 keeps the copies.

.. code-block:: text

   [INFO RSZ-0094] Found 138 endpoints with setup violations.
   setup WNS                               0.5 ps
   setup TNS                               0.0 ps
   setup WNS, fab_clk                    704.0 ps
   hold WNS, ideal clocks                 11.1 ps
   setup endpoints failing                   0

===================  ========  ========
Figure               r02       r03
===================  ========  ========
setup WNS            -5.9 ps   +0.5 ps
setup TNS            -40.8 ps  0
failing endpoints    11        0
top cells            27,410    27,428
===================  ========  ========

Placement still packs most top logic into the south strip under the tiles'
west and south pins, and leaves the upper west strip nearly empty, because
the aligner writes into all eight tiles, whose buffer write pins sit on each
tile's west edge across the whole die. Only about 6 um separate tile 3 from
the channel memory's pins; routing there has not been checked.

Not run: clock tree, hold at FF, routing, IR drop, full sign-off.
