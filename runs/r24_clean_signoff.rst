.. ===========================================================================
.. r24_clean_signoff.rst: make signoff from a clean clone
.. ===========================================================================

========================================
r24: make signoff from a clean clone
========================================

Run r24 is the first ``make signoff`` of both levels from a clean clone with
an empty build folder, at the pinned thread counts (tile 8, top 12). It was
started at commit ae0830e with the tile (``make signoff-tile``). Commits
8b96608 and c589f7b followed while it ran, and the run was taken on at
c589f7b. The stamps compare the content of every input, so the tile's
stages up to placement, whose inputs those commits did not change, were
kept, and every later stage ran at the new commit. The clone's folder lies
outside the project's checkout, so sign-off's lock check found no lock to
compare there and reported it as not applicable.

Tile
====

The tile passes sign-off, with the same figures as run r20, and its final
netlist is the same file as r20's, byte for byte:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.018595 hold_slack_ns=0.009945 die_area_um2=7605.5

Detailed routing ended with no violation, and the ECO stage found nothing
to repair. The tile's stages shared the machine with run r23's ECO stage
and ran on five of the fifteen cores, so their routing and sign-off took
longer than r20's. The table gives the stage times.

==========  ==========  ==========
Stage       r20 (s)     r24 (s)
==========  ==========  ==========
synthesis   65          55
placement   280         65
clock tree  163         160
global      257         331
route       2941        4134
ECO         206         215
final       117         88
sign-off    1884        2316
==========  ==========  ==========
