.. ===========================================================================
.. r23_top_m7_one_target.rst: top with M7 pairs over the register files
.. ===========================================================================

================================================================
r23: top with M7 pairs over the register files, one clock target
================================================================

Run r23 built the top again from the tile's views to detailed routing, at
commit 96c077c and at the pinned twelve threads, in a worktree of its own
on the tile of run r20 (``make top-route TILE_DB_TARGET=``). It is the first
top whose global-route stage balances every clock group to one latency
target, the first with the M7 straps shifted over the east register files,
and the first routed with the clock pin kept clear of its neighbours
(commit 501567d). The stages took 98 s for the tile's views, 58 s for
synthesis, 21 s for the floorplan, 161 s for the power grid, 11 s for scan,
260 s for placement, 792 s for the clock tree, 4,440 s for global routing
and 8,125 s for detailed routing, 3.9 hours in all.

Cause
=====

The sign-off of run r19 failed on static IR drop on VDD, 3.47% (24.3 mV)
at the east register file ``u_output_reorder/u_reorder_1.u_regfile``,
against the top's 2% share. The cells beside the register file dropped
11.2 mV on VDD, so 13 mV were lost between the grid and the register file.
The M7 straps stand 10.8 um apart, wider than the 8.36 um register file,
and in r19 no VDD M7 strap crossed either east register file: the nearest
stood 0.8 um west of them, so their supply ran along the M6 straps. The
VSS rail had M7 straps on both sides of them and dropped 11.3 and 11.6 mV
there.

.. code-block:: text

   VDD  u_output_reorder/u_reorder_1.u_regfile   433.5880  171.6000  0.675702
   VDD  u_output_reorder/wire11406                428.0040  174.6900  (11.2 mV)
   VSS  u_output_reorder/u_reorder_1.u_regfile   433.5880  171.6000  0.011258

The same sign-off failed on port skew at the reorder's output registers
(68.3 ps against 45.15 ps) and left the flat clock skew at 170.4 ps, since
its global-route stage balanced only the tile pairs and the clock gates
(run r22).

Fix
===

The power grid stage finds the east register files by query and shifts the
M7 grid so that a VSS and VDD pair stands over their centre line (commit
96c077c):

.. code-block:: text

   M7 offset 10.972 um, pair centred at 433.588 um

On the new grid the pair stands at 432.98 to 434.196 um, over both
register files, and the first pair at the west edge at 11.78 um. The M9
straps and the bumps did not move, so the sign-off's power sources are
unchanged.

Global routing
==============

The stage chose its target and balanced the groups in four passes (12, 10,
5 and 0 delay buffers):

.. code-block:: text

   clock balance target 491.8 ps: flat skew 97.4 ps and latest arrival 521.1 ps expected with 5% derate

The groups after the balance, at SS on the global routes, are given below.

==================  ====================
Group               r23, after balance
==================  ====================
tile pairs          481.1 to 495.8 ps
clock gates         479.4 to 511.6 ps
input aligner       488.1 to 527.9 ps
estimator           494.9 to 505.5 ps
reset control       506.8 to 507.1 ps
channel memory      489.0 to 494.5 ps
reorder             473.7 to 511.5 ps
==================  ====================

With every group near one target, the hold repair at global routing
inserted 23 buffers, against 2,353 in r19. The stage's summaries after each
step are given below (setup at SS, hold at FF).

==============================  ==========  ==========
Step                            Setup       Hold, FF
==============================  ==========  ==========
before repair                   -65.3 ps    -3.8 ps
after the hold repair           -3.1 ps     +13.2 ps
after the clock drivers         -24.7 ps    +3.5 ps
after the last setup repair     -2.9 ps     +3.5 ps
end of the stage                -27.4 ps    +3.5 ps
==============================  ==========  ==========

As in probe x8, the sizing of 9 clock drivers, with the legalization and
the incremental route that follow it, took 21.6 ps of setup and 9.7 ps of
hold. The last block (legalization, design-rule repair, 3 slew drivers
sized, routing) took setup from -2.9 to -27.4 ps on the estimator's memory
write select into the channel memory's data registers, the path that
also led r19's extracted misses. No pin is over the slew or capacitance
limit at the end of the stage, and the stage took 4,440 s.

==================  ============  ============
Figure              r19           r23
==================  ============  ============
setup, SS           +4.3 ps       -27.4 ps
hold, FF            +0.7 ps       +3.5 ps
hold buffers        2,353         23
instances           50,075        49,294
==================  ============  ============

Detailed routing
================

Detailed routing took 8,125 s at twelve threads and ended at iteration 7
with no marker, against 14,229 s and one marker after 20 iterations in r19.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17932.     iteration 0, 34 min
   [INFO DRT-0199]   Number of violations = 4131.      iteration 1, 44 min
   [INFO DRT-0199]   Number of violations = 3533.      iteration 2, 19 min
   [INFO DRT-0199]   Number of violations = 164.       iteration 3, 12 min
   [INFO DRT-0199]   Number of violations = 0.         iteration 7
   build/portree_mlse/route: done in 8125 s

==================  ============  ============
Figure              r19           r23
==================  ============  ============
markers, iter. 0    21,277        17,932
iterations          20            8
markers at end      1             0
wire length         769,338 um    756,197 um
vias                491,347       468,182
route stage         14,229 s      8,125 s
==================  ============  ============

The 2,330 hold buffers fewer at global routing are the likely reason for
the shorter wire and the fewer markers, which was not separated from the
other changes of the run. The clock pin pair that held r19's last marker
is kept apart by the floorplan since commit 501567d.

Sign-off checks before the ECO
==============================

The routed database was taken through the final stage alone, without the
ECO (``build/r23pre``, the routed database as the ECO's input, at three
threads), and the sign-off command ran its ir, clocks and electrical checks
on it (``signoff run --only ir,clocks,electrical -D build=build/r23pre``).

.. code-block:: text

   VDD  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.77 %
   VSS  Worstcase IR drop: 8.97e-03 V   Percentage drop  : 1.28 %
   pass port_skew/func/SS/core_clk 0.033171 ns (at most 0.04515), u_output_reorder/dec_data[10]_reg/CLK at 0.4021, mean 0.4353; 0 of 234 port registers over
   fail slew/func/TT 74.991 ps (at most 60), u_input_aligner/parity_shift[3]_reg/CLK; 3 of 5859 pins over

The table compares them with the sign-off of run r19, which was taken after
its ECO.

==========================  ==================  ==================  ========
Figure                      r19                 r23, before ECO     Limit
==========================  ==================  ==================  ========
IR drop, VDD                3.47%               1.77%               2%
IR drop, VSS                1.65%               1.28%               2%
port skew, core_clk, SS     68.3 ps             33.2 ps             45.15 ps
clock slew, TT              43.7 ps             75.0 ps (3 pins)    60 ps
slew, SS                    8 pins (after ECO)  12 pins             320 ps
==========================  ==================  ==================  ========

The register files now drop 12.4 mV on VDD, as much as the cells beside
them, so the M7 pair removed the local loss. With every group balanced to
one target the reorder's output registers lie within 33.2 ps of the mean.

Three clock pins break the clock slew limit at TT. They hang on the leaf
buffer ``clkbuf_leaf_33_clock_input_aligner_root``, which the global-route
stage sized from BUFx8 to BUFx12 (85.3 ps at SS on the global routes) and
which drives 24 sinks spread over 52 um of the west strip. The stage sizes
a clock driver by one step only, and the extracted wire is slower than its
estimate, so the leaf stayed over the limit. The twelve slew pins at SS lie
in the reorder and on the top's ``_3537_``, and are what the ECO's
design-rule repair must remove.

The project's flat clock check ran on the same database (``make
check-clock-flat CHECK_TOP_FINAL=build/r23pre/final``):

.. code-block:: text

   group              sinks     early      late      late
                                 min, ps   min, ps   max, ps
   top flops           5709     374.0     427.1     493.2
   u_tile_0 flops      3878     411.7     473.3     491.2
   u_tile_6 flops      3878     373.8     430.5     448.7
   ok    core_clk insertion         493.2 ps, limit 595
   FAIL  core_clk skew              119.4 ps, limit 100

The skew fell from 170.4 ps in r19 to 119.4 ps, but not to the 97.4 ps
that the global route expected. On the extracted wires every arrival is
earlier than on the global routes, and not by the same amount: the top's
flops spread over 66 ps, against 54 ps on the global routes, and the south
tile row arrives about 25 ps after the north, where the global routes had
the tile pairs within 15 ps. The balance is judged on the global route's
parasitics only.

Clock slew at the aligner leaf
==============================

The three clock pins over the 60 ps limit at TT hang on one leaf of the
aligner's tree, ``clknet_leaf_33_clock_input_aligner_root`` (BUFx12, 24
sinks). Read from the clock-tree database and again from the final one,
21 of its flops lie within 11 um of the buffer at (14.85, 7.29) um, and
three lie 21 to 46 um north of it, the farthest being
``u_input_aligner/parity_shift[3]_reg`` at (15.39, 53.19) um. The tree
builder formed that cluster itself under its 50 um diameter, and no repair
moved the flops. Of the top's 106 leaves, the sinks of only three lie more
than 30 um from their buffer (46.4, 34.7 and 30.2 um), and only the first
failed. Commit 8b96608 gave the tree builder a cluster diameter of 30 um,
but run r24's clock stage formed the same 106 leaves as r23's, the same
flop 46.4 um from its buffer among them. The ECO stage now moves every sink
farther than the cluster diameter from its leaf buffer to the nearest leaf
buffer of the same tree (commit c64fe07). On r23's routed database at TT
(probe, placement estimates for the two changed nets) that moves four
aligner flops, and the farthest flop's clock slew falls from 75.0 to
30.4 ps and its arrival by 38 ps.

Clock groups on extracted wires
===============================

The flat clock check of the routed database read 119.4 ps of skew. The
global-route stage had expected 97.4 ps, and the groups' extracted arrivals
show why: every group came earlier than its global-route figure, by 15 to
67 ps, and the south row's tile pairs most. The table gives the groups'
mean late arrivals at SS, at the end of global routing and on the extracted
wires of the routed database (probe on the ECO stage's SPEF), with the tile
pairs offset by the tile's internal latency of the model (182.0 ps).

=====================  =============  =============  =======
Group                  global route   extracted      change
=====================  =============  =============  =======
tile pair 0_0          490.7 ps       441.7 ps       -49.0
tile pair 0_1          485.4 ps       443.0 ps       -42.4
tile pair 1_0          483.5 ps       418.4 ps       -65.1
tile pair 1_1          486.6 ps       420.0 ps       -66.6
input_aligner          497.3 ps       470.4 ps       -26.9
preamble_estimator     500.5 ps       472.3 ps       -28.2
reset_control          507.0 ps       486.5 ps       -20.5
config_unit            518.1 ps       490.2 ps       -27.9
channel_memory         491.2 ps       476.0 ps       -15.2
output_reorder         482.5 ps       435.6 ps       -46.9
=====================  =============  =============  =======

The tile's offset was itself short. The flat clock check puts tile 0's
flops 204.3 to 222.2 ps after its clock pin, and the tile alone, under its
own constraints, 206.7 to 224.9 ps, while the model's clock tree path gives
169.1 to 194.9 ps: it carries no derate and sees an ideal clock pin. The
views' stage now measures the tile's latency under the tile's constraints
(206.7 to 224.9 ps for the tile of r20, commit 8b96608), and every balance
takes its middle, 215.8 ps. With that offset the ECO stage balances the
groups again on the extracted wires before any timing repair.

ECO stage
=========

The ECO stage did not end in this run. Its first attempt ran at commit
67c0eed (its 15% design-rule margin) on the routed database. On the
extracted wires setup read -113.4 ps at SS, 86 ps below the global route's
-27.4 ps, and hold +4.0 ps at FF.

.. code-block:: text

   eco: setup swap round 0, 109 endpoints under 10.0 ps, 1113 cells swapped, setup -1.0 ps, hold 4.0 ps
   eco: hold swap round 0, 23 endpoints under 10.0 ps, 84 cells swapped, setup -0.9 ps, hold 7.8 ps
   eco: 103 cells added, resized or moved, 180 nets touched, 80 wires removed

Its routing (2,294 markers after iteration 0 in 39 minutes, 484 after
iteration 1) was ended by the end of the working session. A second attempt
at the same commit was stopped in its extraction, once the balance on
extracted wires below had been written.

The third attempt ran at commit 8b96608, with the tile's measured latency
and the balance on extracted wires. It placed 16 delay buffers, as the
probe had, and read the SPEF again without two of the three nets that had
fed the delayed roots (the third was new). The later tile pairs and gates
took 5.0 ps of hold at FF from the extracted database, which the swaps to
RVT gave back.

.. code-block:: text

   clock balance target 470.6 ps: flat skew 86.2 ps and latest arrival 493.4 ps expected with 5% derate
   eco: 2 of 3 nets left out of the SPEF
   eco: setup swap round 0, 109 endpoints under 10.0 ps, 1113 cells swapped, setup -1.0 ps, hold -5.0 ps
   eco: hold swap round 0, 200 endpoints under 10.0 ps, 746 cells swapped, setup -0.9 ps, hold -0.3 ps
   eco: hold swap round 1, 54 endpoints under 10.0 ps, 25 cells swapped, setup -0.9 ps, hold -0.3 ps
   eco: 166 cells added, resized or moved, 297 nets touched, 126 wires removed

The design-rule repair at the 15% margin found 83 slew and 32 capacitance
violations and placed 91 buffers, and the hold repair 51. Detailed routing
left 3,033 markers after iteration 0 and 488 after iteration 1, and then
stopped in iteration 2 on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output_reorder/dec_data\[34\]_reg/SE does not have access point
   eco: wires of clknet_leaf_19_clock_output_reorder_root removed for pin u_output_reorder/dec_data\[34\]_reg/SE

The stage removed the wires of the flop's five nets and routed again from
the start, as it was written to (3,474 markers after iteration 0, 916 after
iteration 1), and stopped again in iteration 2, on another flop's scan
enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input_aligner/g_slot\[2\].u_staging_slot.g_block\[0\].block_data\[97\]_reg/SE does not have access point

The pin access analysis at the start of both attempts had found an access
point for every pin (``#stdCellPinNoAp = 0``), as it does on the routed
database before the ECO, and the first flop's five nets still had their
wires, so the ECO had not touched them. Each
attempt cost 1.2 hours of routing at twelve threads, and the stage was then
stopped, since its next attempt would have met the memory of run r24's
detailed routing (two routing sessions of the top, 27 to 29 GB each, do not
fit in the machine together). On this error the stage now removes every
signal wire and routes again from the global routes alone, as the routing
stage does, which never met it (commit b89d529). No final stage, flat clock
check or sign-off was run, so the balance on extracted wires, the 15%
margin and the clock slew stand unmeasured after routing.

Probe x11
=========

Probe x11 ran the ECO stage of commit c64fe07 on r23's routed database at
three threads, up to the start of its detailed routing, where the probe's
wrapper ended it (``/tmp`` folder, not kept). It is the first run of the
leaf step and the balance together in the stage itself. The leaf step moved
four aligner flops, the farthest 46.7 um from its leaf buffer, and the
balance placed 19 delay buffers:

.. code-block:: text

   eco: u_input_aligner/parity_shift\[3\]_reg/CLK moves from clknet_leaf_33_clock_input_aligner_root (46.7 um) to clknet_leaf_20_clock_input_aligner_root (8.8 um)
   eco: 4 of 4 changed nets left out of the SPEF
   clock balance target 473.6 ps: flat skew 83.4 ps and latest arrival 493.5 ps expected with 5% derate
   eco: 6 of 7 changed nets left out of the SPEF
   eco: setup swap round 0, 109 endpoints under 10.0 ps, 1113 cells swapped, setup -1.0 ps, hold -14.9 ps
   eco: hold swap round 0, 147 endpoints under 10.0 ps, 522 cells swapped, setup -0.9 ps, hold -6.0 ps
   eco: 166 cells added, resized or moved, 296 nets touched, 120 wires removed

After the repairs, on the extracted wires with placement estimates for the
changed nets, setup read +9.5 ps at SS and hold +10.0 ps at FF. The moved
flops and the later groups cost hold 9.9 ps more than in the third attempt
above, which the swaps and 48 hold buffers gave back. The routed result was
not measured.

Probe x9
========

Probe x9 ran the global-route stage again from r23's clock database at
three threads, with the clock drivers sized before the balance and the
timing repairs. Sized first, the drivers left the parasitics in a state
that the next command refused, twice:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The first attempt stopped at the balance's first delay buffer, and the
second, with the repairs inside the incremental route, at the first design
rule repair. The third repairs the design rules first, then sizes the
drivers, and ran to its end (5,378 s at three threads, commit 67c0eed with
that change, ``build/top_x9``). It sized 10 drivers and placed 40 delay
buffers and 35 hold buffers.

==============================  ==========  ==========  ==========  ==========
Step                            r23 setup   r23 hold    x9 setup    x9 hold
==============================  ==========  ==========  ==========  ==========
after the hold repair           -3.1 ps     +13.2 ps    -4.1 ps     +13.2 ps
after the last setup repair     -2.9 ps     +3.5 ps     -0.8 ps     +13.2 ps
end of the stage                -27.4 ps    +3.5 ps     -41.8 ps    +11.8 ps
==============================  ==========  ==========  ==========  ==========

With the drivers sized first, the stage keeps 8.3 ps more hold at FF. Setup
at the end of the stage is 14.4 ps worse, on the same estimator memory
write select into the channel memory's address and data registers that
led r23, and in both the last block of the stage (legalization, design
rule repair, slew drivers and routing) takes 25 to 41 ps from it. The
order of x9 was taken into the flow.

Probe x10
=========

Probe x10 ran the same stage from the same database with the clock drivers
sized in rounds, one step per round, until none was over the target. It
sized 22 steps in 3 rounds and then stopped at the balance's first delay
buffer on EST-0104, and was not used. Through BUFx8, BUFx12, BUFx16f and
BUFx24 the leaf ``clkbuf_leaf_33_clock_input_aligner_root`` read the same
85.3 ps at its sinks on the global routes, while the tile row drivers'
figures moved between rounds. Either its slew is set by its 52 um net and
not by its driver, or the figure was not updated after the swap; which of
the two was not established. The cluster's span is the other lever.
