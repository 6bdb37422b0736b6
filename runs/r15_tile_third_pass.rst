.. ===========================================================================
.. r15_tile_third_pass.rst: tile with balanced leaves and ECO, signed off
.. ===========================================================================

===========================================================
r15: tile with balanced leaves and an ECO stage, signed off
===========================================================

``make tile-gds THREADS=8`` from an empty build folder at commit 3753dbd
(synthesis to the routed database and its GDS), then the new ECO stage,
the final stage, the GDS and the three timing views from
``make top-gds THREADS=12 -o tile-route`` at commits 9e290df (ECO, retry
on DRT-1231) and 3ddd33a (final). The ``-o`` kept the routed database of
commit 3753dbd: the tile settings gained only new ECO and global-route
values, which the stages up to detailed routing do not read, so those
stages rebuild to the same databases at that thread count. Then
``signoff run signoff/mlse_tile.toml -j 3 --record``.

Cause and fix
=============

Run r10 signed off but missed the 25 ps clock spread inside the tile (34.7
ps). The leaf balance of run r13 is now in the committed clock stage, and
this run takes it to GDS and sign-off. The ECO stage is new: it repairs the
routed database on extracted parasitics (setup margin 5 ps, hold 6 ps).
Here it sized up one cell, whose endpoint read +4.5 ps against the margin.

Its routing first stopped with DRT-1231 on a pin that had no access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine_3/u_branch_metric.g_pattern\[8\].saturated_reg/D does not have access point
   eco: wires of clknet_leaf_4_u_engine_3\/engine_clk removed for pin u_engine_3/u_branch_metric.g_pattern\[8\].saturated_reg/D

The stage then removed the wires of that flop's five nets and routed
again. The router kept 143 spacing markers between the tree's
rule-spaced clock nets (``clknet_0_*``) and the M1 and M2 rails through all
64 iterations. The sign-off routing check, which runs the checker afresh,
found none of them, so the ECO stage now stops after ten iterations.

Results
=======

Figures at SS with 5% OCV and 27 ps setup uncertainty, hold at FF with
8 ps, from the sign-off run unless marked.

==============================  ==================  ====================
Figure                          Run r10             This run
==============================  ==================  ====================
Setup WNS                       +11.6 ps            +25.1 ps
Hold WNS                        +10.5 ps            +9.6 ps
Add-compare-select loop         +59.2 ps            +49.5 ps (final stage)
Clock latency, latest sink      231.2 ps            226.1 ps (own check)
Clock spread inside the tile    34.7 ps             17.9 ps (own check)
Clock slew                      54.8 ps             52.8 ps
Utilization                     57.8%               57.9%
Die                             87.5 x 86.9 um      87.48 x 86.94 um
Routed cells (no fill)          28,524              28,610
IR drop                         0.21%               0.23% VDD, 0.22% VSS
Sign-off                        SIGNOFF PASS        SIGNOFF PASS, 27 checks
==============================  ==================  ====================

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's tile clock session (``make tile-clock-session``):

.. code-block:: text

   group              sinks     early      late      late
                              min, ps   min, ps   max, ps
   tile flops          3878     178.2     208.2     226.1
   tile srams             2     189.4     215.0     215.1
   ok    latest sink                226.1 ps, limit 240
   ok    skew                        17.9 ps, limit 25

.. figure:: images/r15_mlse_tile_routed.png
   :width: 480

   Routed tile, M2 to M5, from its GDS: run r15, ECO and final stages at
   commit 9e290df. The sample buffer stands at the middle of the west edge.

Stage times: detailed routing 41 minutes (eight threads), ECO 32 minutes
(two routing attempts, twelve threads), final 75 seconds.

Not checked
===========

The stages up to detailed routing were not rebuilt with the settings file
of commit 9e290df. The ECO stage's routing limit of ten iterations (commit
c964cfe) came after this run: its database is from the stage at commit
9e290df, which ran 64 iterations, and the top of run r16 was built with
``-o tile-route -o tile-eco`` so that it reads that database. The 143 markers of the ECO session were not compared
one by one with the sign-off routing check's trace.
