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

Tile release sign-off
=====================

``signoff run signoff/mlse_tile.toml --release`` on the same tile database,
at commit c682726, in the same clone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3132 s
   PASS  drc          3 of 3 items passed, 2965 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars leave out the tile's second bench at its own ports, which
kills mutants 18, 30, 93 and 102 in the runs without ``--release``. Without
it those four survive with 109, and the mutant bar still passes. The drc deck ran on
36 of the die's 81 windows, as sign-off chose them. The lock was not
compared, as in every run of this clone.

ECO stage, first pass
=====================

The ECO stage ran at commit c682726 on the routed database, in 5,937 s:
17 minutes of steps before routing and 82 minutes of routing. Its log gives
the steps in order:

.. code-block:: text

   eco: u_input_aligner/parity_shift\[3\]_reg/CLK moves from clknet_leaf_33_clock_input_aligner_root (46.7 um) to clknet_leaf_20_clock_input_aligner_root (8.8 um)
   clock balance target 473.1 ps: flat skew 82.6 ps and latest arrival 493.3 ps expected with 5% derate
   clock balance pass 0: 14 delay buffers
   eco: setup swap round 0, 129 endpoints under 10.0 ps, 1353 cells swapped, setup 30.6 ps, hold -14.6 ps
   eco: hold swap round 0, 249 endpoints under 10.0 ps, 955 cells swapped, setup 24.9 ps, hold -5.7 ps
   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0038] Inserted 103 buffers in 107 nets.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 150 cells added, resized or moved, 262 nets touched, 103 wires removed
   [INFO DRT-0199]   Number of violations = 2677.
   [INFO DRT-0199]   Number of violations = 453.
   [INFO DRT-0199]   Number of violations = 386.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Four flops moved to nearer leaves, among them the 46.7 um flop of run r23's
75.0 ps clock pin, and the routing met no DRT-1231. The routed database
before the stage read -75.3 ps of setup (TNS -3,642.6 ps) on its extracted
wires, against -31.3 ps at global routing, and +7.7 ps of hold at FF.

The final stage read +26.3 ps of setup at SS and -4.1 ps of hold at FF, and
the views stage stopped, because the views script read the constraints
file for the tile's clock latency in every session and the top's views
session has none (``can't read "::env(FLOW_SDC)"``). Commit 8207af6 writes
the latency only where a constraints file is given. The tile's views
written again at that commit are the same files, byte for byte, so no top
stage ran again. Sign-off of this database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_tile_7/ws_engine[2] 1.252 ns (at most 0.32), u_tile_3/ws_engine[2] 1.215 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.004069 ns (at least 0), u_input_aligner/sample_data[76]_reg/QN to u_input_aligner/g_slot[1].u_staging_slot.g_block[0].block_data[82]_reg/SI; 1 of 13652 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row portree_mlse:clocks:slew/*: remove the row

The clock slew limit holds at every pin, IR drop, routing, lvs, equivalence,
the benches, gate-level simulation and the mutants pass. Three causes
remain:

- The tiles' ``ws_engine[2]`` pins are constant. Synthesis gives the aligner
  one tie cell and a buffer for each constant output, the global-route
  stage's tie repair stops at those buffers, and the buffers, placed with
  the aligner in the die's south-west corner, fed tiles up to 325 um away
  (1,252 ps at SS). The limit at the tiles' pins is new in these views
  (commit c589f7b), which is why no earlier run reported them.
- Nine pins of the reorder read up to 371 ps. Their nets'
  wire is more than twice the distance between their pins (a 96 um hop
  with 42 fF), and the design-rule repair, which works on estimated wires,
  left them as they were.
- The hold miss is on a flop behind the aligner's clock gate
  ``g_slot[1].g_block[0]``, which the balance delayed by 42 ps. The delay
  buffers on the aligner's gates carry the unit's path in their names, so
  the step that leaves their source net out of the SPEF missed it
  (``7 of 8 changed nets left out``), and the hold repair timed that net
  with five gate pins it no longer drove (STA-1651).

Commit 828eac7 finds those buffers by their full names, and commits 56877b4
to 69bf34c add a slew step to the ECO stage: on the extracted wires, a
constant pin over the limit gets a tie cell of its own, and the other pins
of a net over the limit share a buffer halfway from their driver.

ECO stage, second pass
======================

The ECO stage was run again on the same routed database at commit d5bf861
(branch r24fix, commit c682726 with the views fix and the ECO commits). Its
slew step moved the six tile pins to the tie cells of their nets, after
which ``repair_tie_fanout`` rebuilt all 141 tie nets of the design (134
TIEHI and 7 TIELO cells), and placed 25 repeaters on 17 nets. Commit
7293aee gives each constant pin a tie cell of its own instead, and commit
69bf34c one repeater to all the pins of a net; neither was in this pass.

The pass took 8,401 s, about 30 minutes before routing and 110 minutes of
routing, which had 1,150 changed nets to route against 262 in the first
pass and ended with no violation after 8 iterations (6,267, 1,004, 680,
75, 5, 4, 4, 0), with no DRT-1231. The table gives the ECO's own figures
and the final stage's.

================================  ==================  ==================
Figure                            first pass          second pass
================================  ==================  ==================
setup at SS before the ECO        -75.3 ps            -75.3 ps
after swaps: setup, hold at FF    +24.9 ps, -5.7 ps   +18.1 ps, -5.7 ps
cells swapped to RVT              984                 603
after repair: setup, hold at FF   +29.1 ps, +10.0 ps  +36.4 ps, +10.0 ps
final stage: setup at SS          +26.3 ps            +26.2 ps
final stage: hold at FF, SS       -4.1 ps, +27.3 ps   +0.8 ps, +16.2 ps
final stage: slew pins at SS      15                  2
ECO stage time                    5,937 s             8,401 s
================================  ==================  ==================

The hold miss is gone. Two pins that were just under the slew limit before
the pass are over it after (``wire2063/A`` 333.7 ps, from 295.6 ps on the
routed database, and ``u_output_reorder/wire2980/A`` 330.1 ps, from
317.6 ps), which the slew step, taking only pins over the limit, did not
see. Commit 07b1f28 takes every pin within the ECO's 15% electrical margin
(141 pins on r24's routed database against 32 over the limit).

Sign-off of the second pass
===========================

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 495 s
           fail slew/func/SS: 2 pins over; worst wire2063/A 0.3337 ns (at most 0.32), u_output_reorder/wire2980/A 0.3301 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 498 s
   FAIL  clocks       16 of 17 items passed, 822 s
           fail pending/slew/*: nothing fails under the pending row portree_mlse:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 4468 s
   SIGNOFF FAIL portree_mlse (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is +26.2 ps at SS (``u_input_aligner/sample_valid_reg`` to the
estimator's ``partial[10][1]``) and hold +0.8 ps at FF, in both modes. The
clock check fails only on its pending row, which the clone's checkout at
commit d5bf861 still held: the clock slew is 45.6 ps at TT at most, and
main has dropped the row. IR drop is 1.93% on VDD and 1.36% on VSS against
2%, port skew 7.2 ps at SS, and sign-off took 75 minutes on 6 jobs, the
length of its drc deck (4,468 s).

The project's own checks on the same database, run beside sign-off:

=========================  ========  ==============================================
Check                      Result    Figures
=========================  ========  ==============================================
scan shift and bad case    pass      28 chains
four-state reset and bad   pass
flat timing and bad case   pass      SS func setup +26.2 ps, loop +49.5 ps; FF
                                     func hold +0.8 ps, FF shift hold +6.9 ps
flat clock                 fail      insertion 505.1 ps, skew 117.1 ps against
                                     100 ps, tile pins 251.4 to 262.6 ps
flat clock bad case        pass
layout and bad case        pass      top SLVT 3.3% (1,353 of 40,664 cells)
views                      fail      top scan ports up to 24.0 ps at SS and
                                     16.6 ps at FF with drivers; tile passes
=========================  ========  ==============================================

The flat clock's skew runs from the top flops' latest late arrival (505.1
ps) to tile 2's earliest early arrival (388.0 ps). The groups' late
arrivals lie 58.3 ps apart and the 5% derate takes about 47 ps on a 450 ps
path. The clock stage delays each group to one target, and it overshoots
on the shortest trees: the configuration decoder's group went from 223.6
to 505.5 ps against a target near 477 ps, the reset synchronizers' from
152.1 to 496.4 ps. Global routing left both above its target (496.3 ps) and
the ECO's balance (473.1 ps), since a balance can only add delay, so they
and the reorder's SRAM clocks stayed the latest groups. The views check
fails on the tiles' scan ports, because these views hold each of the
tile's checks for one ideal slew (integration notes, section 8); run r25 is
built on the slew tables.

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
