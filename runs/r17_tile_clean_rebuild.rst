.. ===========================================================================
.. r17_tile_clean_rebuild.rst: tile rebuilt from an empty folder, signed off
.. ===========================================================================

====================================================
r17: tile rebuilt from an empty folder, signed off
====================================================

``make tile-gds`` from an empty ``build/mlse_tile`` at the pinned count of
eight threads, with the scripts of commit b6785a9, then
``signoff run signoff/mlse_tile.toml -j 3 --record``. Run r15's ECO
database had been made before the ECO routing limit of ten iterations and
at twelve threads, so this run replaces it as the tile that the top reads.

Cause and fix
=============

The global-route stage now repairs setup once more after hold buffering and
clock driver sizing, and repairs hold at SS, TT and FF. On the tile these
left the routed database with margin on extracted wires, so the ECO stage
changed nothing and did not route:

.. code-block:: text

   eco: 0 cells added, resized or moved, 0 nets touched, 0 wires removed
   cells changed                     0
   nets rerouted                     0
   routing violations       not routed

Its first start stopped there with ``[ERROR DRT-0002] Detailed routing has
not been run yet``, since the stage asked the router for its violation
count without having routed. The summary now says "not routed" in that
case. A later ``make tile-gds`` re-ran the placement stage after a change of
``global_place.tcl`` in a branch that the tile does not take, and the
clock stage found its input unchanged, so every later stage stood. At
commit b6785a9 every tile stage reads "up to date".

Results
=======

The table compares the sign-off figures with run r15.

==========================  ===============  ===============
Figure                      r15              r17
==========================  ===============  ===============
verdict                     PASS, 27 checks  PASS, 28 checks
setup, SS                   +25.1 ps         +18.6 ps
hold, FF                    +9.6 ps          +9.9 ps
clock latency, SS           200.2 ps         199.8 ps
clock skew                  17.0 ps          16.9 ps
clock slew, TT              52.8 ps          47.2 ps
IR drop                     0.23%            0.23%
die                         87.48 x 86.94    87.48 x 86.94
utilization                 57.9%            57.9%
mutants, all and control    28/30, 19/20     30/30, 19/20
==========================  ===============  ===============

The stage times at eight threads are given in the next table.

==========  ==========
Stage       Seconds
==========  ==========
synthesis   73
floorplan   10
pdn         33
scan        8
slices      9
placement   72
clock tree  142
global      178
route       2,239
eco         138
final       80
==========  ==========

The sign-off run took 1,934 s at three jobs (drc 1,815 s), beside the top's
build. Its closing line:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check now runs the tile-port bench too, which catches draws 18,
30, 93 and 102. Draw 109 stays a survivor, equivalent by the argument in
the verification plan, with the proof undecided. The die-area goal of
7,450 to 7,750 um2 passes at 7,605.5 um2.
