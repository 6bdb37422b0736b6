.. ===========================================================================
.. r22_top_clock_one_target.rst: top clock groups balanced to one target
.. ===========================================================================

===============================================
r22: top clock groups balanced to one target
===============================================

Probes x6 and x7 ran the top's global-route stage again from run r19's clock
database (``build/portree_mlse/cts/clock_tree.odb``, commit 98928b2), at
three threads beside r19's detailed routing, with ``make top-grt
TOP=build/top_x6 TOP_THREADS=3``. Probe x6 ran at commit 94b283a and x7 at
0824bc5. Their figures are those of global routing, and the thread count
differs from the pinned twelve, so they are judged against r19's global
route and not repeated by ``make``.

Cause
=====

The flat clock check counts every flop and SRAM of both levels at SS with
the 5% derate: the latest late arrival less the earliest early one must be
within 100 ps. At about 500 ps of insertion the derate alone takes some
50 ps of that. On r19's global routes the stage balanced only the tile
pairs, each to the latest pair, and the aligner's 21 clock gates, each to
the latest gate, which lifted the gates' flops to 516 to 553 ps while the
reorder's flops stayed at 457 ps:

.. code-block:: text

   clock groups after balance
     gates                   3024 sinks, late arrival  516.3 to  553.2 ps, mean  534.5 ps
     input_aligner            864 sinks, late arrival  492.1 to  522.1 ps, mean  503.2 ps
     output_reorder           720 sinks, late arrival  457.0 to  493.3 ps, mean  463.8 ps

Fix
===

Every group, each tile pair, each top unit and each clock gate, is delayed
to one target (commit a05f918). Delay buffers can only make a group later,
so the target is the candidate between the earliest and latest group mean
that leaves the least flat skew with the derate, counting each group's
earliest and latest sink and, for a tile pair, the tile's internal latency
range of 169.1 to 194.9 ps. Probe x6's first pass delayed groups that lay
within 4 ps of the target and overshot the aligner by 11 ps and the
estimator by 13 ps, and two gates ended 24 ps early after their neighbours'
buffers unloaded the net that feeds them. Commit 94b283a therefore takes
the first buffer of a group as 19 ps, so that a group within half of that
takes none, and passes over the groups again until none takes a buffer.

Probe x6
========

The stage chose its target and balanced in three passes (20, 4 and 0 delay
buffers):

.. code-block:: text

   clock balance target 510.4 ps: flat skew 97.6 ps and latest arrival 539.9 ps expected with 5% derate

================  ====================  ====================
Group             r19, after balance    x6, after balance
================  ====================  ====================
tile pairs        495.7 to 507.3 ps     499.9 to 512.6 ps
clock gates       516.3 to 553.2 ps     499.1 to 530.3 ps
input aligner     492.1 to 522.1 ps     492.1 to 522.1 ps
estimator         498.1 to 511.2 ps     498.1 to 511.2 ps
reset control     527.3 to 527.6 ps     527.3 to 527.6 ps
reorder           457.0 to 493.3 ps     494.9 to 531.2 ps
================  ====================  ====================

With the tiles' internal range the sinks now lie within about 487 to
531 ps on the global routes, which gives about 95 ps of flat skew with the
derate, against about 150 ps in r19. The reorder's SRAM clock pins stand
29 ps after its flops, and the latest clock gates 20 ps after the target,
and neither can be moved earlier by a delay buffer.

The stage then ended as follows:

==================  ==========  ==========
Figure              r19         x6
==================  ==========  ==========
setup WNS (SS)      +4.3 ps     +13.0 ps
setup TNS (SS)      0.0         0.0
hold WNS (FF)       +0.7 ps     -23.7 ps
hold WNS (SS)       -0.4 ps     +15.9 ps
hold buffers        2,353       2,452
delay buffers       43          24
instances           50,075      50,151
stage time          3,865 s     4,348 s (3 threads)
==================  ==========  ==========

The hold repair ended at +15.0 ps, its margin, but the setup repair, the
design-rule repair and the legalizations after it left hold at FF at
-23.7 ps, on shift paths from the aligner's sample registers into the
staging registers behind the latest gates:

.. code-block:: text

   Startpoint: u_input_aligner/sample_data[78]_reg
   Endpoint: u_input_aligner/g_slot[1].u_staging_slot.g_block[0].block_data[31]_reg
    276.90  276.90   clock network delay (propagated)
    364.38  364.38   clock network delay (propagated)
            -23.73   slack (VIOLATED)

At FF the gated branch, whose wires do not speed up with the cells, is
87 ps later than the aligner's tree, against about 30 ps at SS. Which of
the later steps took the 39 ps was not found. Commit 0824bc5 repaired hold
once more after the last setup and design-rule repairs, and probe x7 ran
the stage with it.

The same three window-start nets as in r19 stay over the slew limit,
``ws_engine[11]``, ``[8]`` and ``[5]``, each driven by a ``BUFx2`` in the
aligner across the die to a tile's west edge (553.4, 518.2 and 378.3 ps
against 320 ps). The design-rule repair placed no buffer on them, and the
cause was not found.

Probe x7
========

Probe x7 repeated x6 to its last repairs, as the thread count and inputs
were the same, and then repaired hold once more. That repair found 418
endpoints under its 15 ps margin and placed 6 buffers before it stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 418 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -28.133 | -77.872 | ...block_data[31]_reg/SI
   final |       0 |       6 |            0 |    +0.0% |   6.688 |   0.000 | ...block_data[31]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The legalization after it moved cells by 18,854 um in all (3,879 um in x6),
and the stage ended far worse:

.. code-block:: text

   setup WNS (SS)               -460.6 ps
   setup TNS (SS)            -190610.3 ps
   hold WNS (FF)                 -24.6 ps
   hold WNS (SS)                 -34.7 ps

The worst path starts at ``u_input_aligner/sample_data[122]_reg``, whose
output drives 68.73 fF at 911 ps of slew, against a few fF on its path in
x6. Which of the last steps gave that net its load was not found. The last
hold repair is taken out again (commit 8d07594), and hold misses left at
the end of global routing go to the ECO stage, whose swaps repaired run
r19's hold at SS from -19.0 to +13.0 ps without routing.

Probe x8
========

Probe x8 ran the stage of commit 068f2d2, which is x6's with the slew
drivers sized at the end and a slack summary after each step:

==============================================  ==========  ==========
After                                           setup (SS)  hold (FF)
==============================================  ==========  ==========
hold repair                                     +8.1 ps     +15.0 ps
second design-rule repair                       +8.1 ps     +15.0 ps
clock-driver sizing, legalization and route     -18.2 ps    +0.7 ps
last setup repair                               +10.8 ps    +0.7 ps
end of the stage                                +13.0 ps    -24.3 ps
==============================================  ==========  ==========

The block that sizes nine clock drivers, legalizes the repairs' cells and
routes the changes again takes 14 ps of hold and 26 ps of setup, and the
last legalization and route take 25 ps more of hold. The sizing and the
legalization were not separated. The three window-start buffers were sized
to ``BUFx4`` and the stage ended with no pin over the slew limit.
