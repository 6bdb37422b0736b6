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

Top
===

The top's stages ran at commit c589f7b on the tile above, at twelve
threads. Up to global routing they ran on five of the fifteen cores, beside
the tile's sign-off, a CI run and run r23's ECO stage, so their times are
longer than r23's. Detailed routing had the machine but for probes on three
cores. The table gives the stage
times and the figures at the end of each stage, at SS for setup and at FF
for hold, on placement estimates up to the clock tree and on global routes
after it, beside run r23's.

=============  ==========  =======================  =======================
Stage          r24 (s)     r24 setup, hold          r23 setup, hold
=============  ==========  =======================  =======================
tile views     123         not timed                not timed
synthesis      47          not timed                not timed
floorplan      21          not timed                not timed
power grid     194         not timed                not timed
scan           11          not timed                not timed
placement      225         not read                 not read
clock tree     930         -11.4 ps, +9.6 ps        +5.8 ps, +9.6 ps
global route   5227        -31.3 ps, +8.1 ps        -27.4 ps, +3.5 ps
=============  ==========  =======================  =======================

On the global routes before any repair, r24 read -77.3 ps of setup and
-7.5 ps of hold at FF.

The tile's latency from its views (206.7 to 224.9 ps, middle 215.8 ps)
took the place of the model's clock tree path (middle 182.0 ps) in both
balances. The clock stage placed 54 delay buffers, and the global-route
stage sized 11 clock drivers and placed 32 delay buffers to its target:

.. code-block:: text

   tile internal clock latency: 206.7 to 224.9 ps, middle 215.8 ps
   clock balance target 496.3 ps: flat skew 90.5 ps and latest arrival 523.9 ps expected with 5% derate

The clock stage formed the same 106 leaves as run r23's under the cluster
diameter of 30 um, the leaf with a flop 46.4 um from its buffer among them,
so the diameter of commit 8b96608 changed nothing. The ECO stage's leaf step
(commit c64fe07) is to repair that leaf.

Both runs' global-route databases hold about 8,000 hold buffers (7,965 in
r24, 8,127 in r23), counted by the flop or macro pin that each chain of
them ends on. Three quarters end on the scan inputs of the aligner's flops
(5,888 in r24), which the clock stage's hold repair places for the shift
mode, where the scan chains, stitched by place, cross between the gated
and ungated trees of the aligner. Traced on r24's global-route database
from each aligner flop's scan input back through buffers to the flop that
drives it, and from each flop's clock pin up to its clock gate or group
root, 3,028 of the aligner's 3,884 scan hops join flops of two different
clock groups and carry 5,689 buffers (1.9 a hop), while the 856 hops within
one group carry 209 (0.24 a hop). Stitching each chain within one clock
group is the lever left for them.

Detailed routing ran at commit c589f7b, and the checkout was brought to
commit fa2a71b while it ran, so that the ECO stage that follows takes the
leaf step, the balance on extracted wires and the new retry on DRT-1231.
None of those scripts is read by the stages before it. Routing ended with
no violation after 8 iterations in 7,843 s (r23: 8,125 s), its markers
falling as in r23:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17850.
   [INFO DRT-0199]   Number of violations = 3970.
   [INFO DRT-0199]   Number of violations = 3430.
   [INFO DRT-0199]   Number of violations = 155.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   build/portree_mlse/route: done in 7843 s

The ECO stage was running when this record was written.

Probe x12: chains by clock group
================================

Probe x12 rebuilt the top from r24's tile up to the clock tree, on three
cores, with the scan chains of the top stitched one clock group after
another (each clock gate's flops, or each unit's ungated flops, snaked by
place, the nearest group next) in place of one snake by place, and cut into
chains of the same lengths (146, 1,900, 1,900 and 1,901 flops). The change
is kept out of main while run r24 goes on, since it changes the top's
placement stage. The table gives the figures at the end of the clock stage.

======================================  ==================  ==================
Figure                                  r24                 x12
======================================  ==================  ==================
aligner scan hops across clock groups   3,028 of 3,884      22 of 3,885
hold buffers at the clock stage         6,048               1,920
endpoints with hold misses              3,364               510
setup at SS, WNS and TNS                -11.4 ps, -37.1 ps  -1.0 ps, -1.0 ps
hold at FF and SS                       +9.6 ps, +13.1 ps   +9.4 ps, +28.5 ps
instances                               46,549              42,088
legalized wire length                   637.2 mm            607.8 mm
======================================  ==================  ==================

The chains no longer start and end near their scan ports on the south edge:
two end in the aligner about 275 um from their ``scan_out`` port and one in
the output reorder about 400 um from its port, which global routing and
repair have not yet seen. No stage after the clock tree was run.
