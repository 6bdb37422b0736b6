.. ===========================================================================
.. r20_tile_rebuild_fbff058.rst: tile rebuilt and signed off at fbff058
.. ===========================================================================

==============================================
r20: tile rebuilt and signed off at fbff058
==============================================

``make signoff-tile`` from an empty ``build/mlse_tile`` at the pinned count
of eight threads, with the scripts of commit fbff058. Since run r17 the
scripts that the tile reads changed in three places: the global-route stage
repairs design rules after its last legalization, the clock group procedures
take a clock gate as a group's root, and every stage reads a macro's early
timing model where one exists (the tile's sample buffer has none). The run
shared the machine with the top's detailed routing, so its stage times are
longer than r17's.

Results
=======

The final netlist is the same file as run r17's, byte for byte, and the
sign-off figures are the same:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.018595 hold_slack_ns=0.009945 die_area_um2=7605.5

The ECO stage changed nothing and did not route. The stage times were as
follows.

==========  ==========  ==========
Stage       r17 (s)     r20 (s)
==========  ==========  ==========
synthesis   73          65
placement   72          280
clock tree  142         163
global      178         257
route       2239        2941
ECO         138         206
final       80          117
sign-off    1934        1884
==========  ==========  ==========

The GDS differs from r17's in its bytes and was not compared shape by shape.
