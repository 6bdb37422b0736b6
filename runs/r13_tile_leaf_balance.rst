.. ===========================================================================
.. r13_tile_leaf_balance.rst: tile clock with balanced leaves, routed
.. ===========================================================================

===================================================
r13: tile clock with balanced leaves, to extraction
===================================================

``make tile-place TILE=build/exp_tilects THREADS=6`` at commit 1f151d3, then
the clock-tree, global-route, detailed-route and final stages run by hand
with the same commands and six threads, the clock-tree stage from a working
copy of ``clock_tree.tcl`` and of the tile settings. The committed change
differs from that copy only in comments, one setting's name and the layout
of one condition. A second clock-tree and global-route stage with the
unchanged script gave the baseline. No GDS, sign-off run or top was made
from this run.

Cause and fix
=============

The tile of run r10 met its 240 ps insertion (latest sink 231.2 ps) but
spread 34.7 ps against 25 ps. The tree builder puts two delay buffers on
the branch of the free (ungated) flops, but balances that branch against the
clock gates' branches only coarsely, so the free leaves near the clock pin
arrive early. The sample buffer's own BUFx8 drives two 25 fF pins in about
71 ps, which made the SRAM the latest sink, 12 ps after the latest flop.

The clock stage now puts delay buffers (BUFx6f, the smallest step in front of
a leaf buffer: 15.8 ps, against 18.4 ps for BUFx2) in front of each leaf
that drives flops only, for as long as that leaf's latest flop stays within
4 ps of the tile's latest sink. Each leaf's step is measured after every
pass. The nets into the clock gates and the SRAM stay as built. The SRAM's
buffer is a BUFx12f, which brings its pins back to the flops' arrival.

Results
=======

Late arrivals at SS with the 5% derate, in ps. The clock-tree and
global-route columns use estimated parasitics, the routed column extracted
ones. Run r10's figures are its own record's, on extracted wires.

===============  ============  ===========  ==============  =============  =============
Figure           Tree, before  Tree, after  Global, before  Global, after  Routed, after
===============  ============  ===========  ==============  =============  =============
Free flops       212.9-232.1   224.8-238.8  218.0-243.5     231.3-245.9    207.9-223.8
SRAM pins        248.7         230.6        255.5           236.6          214.4
Gated flops      224.4-237.0   same         229.4-247.7     229.8-247.7    207.9-224.9
Spread           35.8          14.4         37.5            17.9           17.0
Latest sink      248.7         238.8        255.5           247.7          224.9
Setup WNS at SS  +11.2         +11.9        +11.7           +9.4           +6.3
Hold WNS at FF   +14.9         +13.8        +10.0           +10.1          +10.2
===============  ============  ===========  ==============  =============  =============

The clock-tree stage placed 10 delay buffers, all on free leaves (135
leaves). Detailed routing ended with no violation in 53 minutes. The
project's tile clock session on the extracted database:

.. code-block:: text

   group              sinks     early      late      late
                              min, ps   min, ps   max, ps
   tile flops          3878     177.9     207.9     224.9
   tile srams             2     188.8     214.3     214.4
   ok    latest sink                224.9 ps, limit 240
   ok    skew                        17.0 ps, limit 25
   tile clock SS func: passed

Run r10 routed with setup +12.6 ps and hold +10.5 ps, so the balance cost
about 6 ps of setup. The estimates before routing read the latest sink
over 240 ps, and only the extracted figure is judged.

Not checked
===========

No routed baseline was made from this run's placement, so the routed
"before" is run r10. Not run: the sign-off command, GDS, the FF and
``shift`` sessions of the clock check, and the top with this tile.
