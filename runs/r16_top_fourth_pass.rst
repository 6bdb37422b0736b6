.. ===========================================================================
.. r16_top_fourth_pass.rst: top on the tile of run r15, with its ECO stage
.. ===========================================================================

===============================================================
r16: top on the tile of run r15, denser grid, ECO on the routed
===============================================================

``make top-gds THREADS=12 -o tile-route -o tile-eco`` from an empty top
folder, at commit dfba0a5 for every stage (three earlier starts stopped in
the global-route stage on EST-0104, see below). The tile is run r15's, read
from the same build folder. The routed database was also taken through the
final stage by hand (``finish.tcl`` on ``route/routed.odb``, four threads,
into ``build/portree_mlse_pre``) and given a full sign-off run with
``-D build=build/portree_mlse_pre -j 6 --record``, while the ECO stage ran.

Cause and fix
=============

Run r12 missed setup (-35.3 ps), hold on the sample inputs, clock slew,
port skew and IR drop, and was built on the old tile of run r06. The
changes of this run:

* Tile pins. The router takes the south row's tile trunk round the crowded
  south strip (run r12: the pair buffer's net dropped to the die's edge at
  y = 2 um and came back up on M5), so the global-route stage now balances
  the four tile pairs on global-route parasitics. It placed two delay
  buffers:

  .. code-block:: text

     clock groups on global routes
       clock_tile_pair_1_1     2 sinks, late arrival  472.4 to  476.0 ps, mean  474.2 ps
       clock_tile_pair_1_0     2 sinks, late arrival  473.5 to  473.8 ps, mean  473.7 ps
       clock_tile_pair_0_1     2 sinks, late arrival  480.9 to  481.2 ps, mean  481.1 ps
       clock_tile_pair_0_0     2 sinks, late arrival  486.9 to  489.1 ps, mean  488.0 ps
     clock delay buffers after global routing: 2

* Clock slew. Clock buffers whose sinks see more than 65 ps at SS on the
  global routes are sized up one step: 33 here. ``repair_design`` refused
  the parasitics after any ``replace_cell`` (EST-0104), in the ECO session
  and at global routing alike, so the sizing now comes after the repair,
  inside the stage's closing incremental route.
* Power grid. M8 and M9 straps on a 5 um pitch (was 10), M5 straps over the
  SRAMs 0.312 um wide on 0.96 um (was 0.12 um on 1.488 um), and each bump a
  16 um pad fed along its M9 strap, with the VSS bumps half a pitch east of
  the VDD bumps. A trial of the pads alone on run r12's grid read VDD 4.34%
  (was 4.75%) and VSS 3.37% (was 2.69%): the pads did little, the drop sat
  at the SRAMs and in the mesh.
* ECO stage, on extracted parasitics with 10 ps margins.

The ECO stage, on the extracted routed database (lines of its log):

.. code-block:: text

   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 17 nets.
   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   eco: 103 cells added, resized or moved, 272 nets touched, 187 wires removed

=====================  ==================  ==================
Stage summary          before the repair   after, estimated
=====================  ==================  ==================
Setup WNS at SS        -35.3 ps            -3.9 ps
Setup TNS at SS        -278.3 ps           -3.9 ps
Hold WNS at FF         -15.9 ps            +10.0 ps
Hold WNS at SS         -35.5 ps            +10.4 ps
=====================  ==================  ==================

Its routing of the changed nets ended its first iteration with 1,921
markers after about half an hour on twelve threads, beside the sign-off
run, and its second with 463. In the third it stopped on a pin without an
access point, and the stage removed that flop's nets' wires and started
its routing again, from a first iteration over the whole die:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1921.
   [INFO DRT-0199]   Number of violations = 463.
   [ERROR DRT-1231] Pin u_input_aligner.g_slot\[1\].u_staging_slot.g_block\[4\].block_data\[8\]_reg/SE does not have access point

That second attempt was stopped in its first iteration at the end of the
session, so the ECO's database, its final stage and its sign-off are
open. An ECO round
at the top costs a whole detailed-routing pass per iteration and per
attempt, about half an hour each here, so it needs a router run limited to
the changed nets' region.

Results
=======

Figures at SS with 5% OCV and 27 ps setup uncertainty, hold at the corner
named, from the sign-off run of the routed database before the ECO:

.. code-block:: text

   SIGNOFF FAIL portree_mlse (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two failures are pending rows of run r12 that nothing fails under any
more (IR drop and port skew), which sign-off asks to remove. With them
removed and the other rows rewritten from this run, the four checks
concerned were run again on the same database
(``--only slack,clocks,electrical,ir``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 310 s
   OPEN  slack        35 of 42 items passed, 311 s
   OPEN  clocks       14 of 16 items passed, 682 s
   PASS  ir           2 of 2 items passed, 815 s

==============================  =======================  =====================
Figure                          Run r12 (tile r06)       This run (tile r15)
==============================  =======================  =====================
Setup WNS at SS                 -35.3 ps, 90 endpoints     -35.3 ps, 19 endpoints
Setup TNS at SS                 -1,146 ps                -278 ps
Hold WNS at SS / TT / FF        -31.6 / -22.4 / -16.0    -24.9 / -10.8 / -4.4
Slew misses at SS               42 pins                  20 pins
Clock slew at TT                116.6 ps, 72 pins        166.9 ps, 42 pins
Port skew                       49.2 ps (fail)           27.2 ps (pass)
IR drop VDD / VSS               4.75% / 2.69%            1.89% / 1.44% (pass)
Router violations               0                        0
DRC                             pass                     pass (4,574 s)
Levels                          open (tile r06)          pass (tile r15 PASS)
Power                           204.2 mW                 203.8 mW
Die                             418.6 x 220.3 um         430.7 x 224.6 um
Placed standard cells           36,622                   37,155
==============================  =======================  =====================

.. figure:: images/r16_portree_mlse_routed.png
   :width: 640

   Routed top, M2 to M7, from the GDS of the routed database before the
   ECO: run r16, commit dfba0a5. The M6 straps over the tiles dominate the
   picture.

Stage times at twelve threads: clock tree 12 minutes, global route 44,
detailed route 109 (eight iterations, 0 violations).

Not checked
===========

The sign-off run judges the routed database before the ECO. The ECO
stage's own database was not signed off in this run (see its state
above). The global-route stage's clock balance was not compared with the
extracted tile-pin arrivals. The project's own checks ran on the
database before the ECO: ``make check-layout`` (SLVT share, utilization,
channels, slices, power sources) and ``make check-scan-shift`` (all 28
chains) passed, ``make check-flat-timing`` and ``make check-clock-flat``
failed with the figures in ``signoff/pending``. The four-state reset
simulation, which runs on RTL, was not run again.
