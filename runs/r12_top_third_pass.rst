.. ===========================================================================
.. r12_top_third_pass.rst: top with SRAM clock buffers and tie cells, to GDS
.. ===========================================================================

==============================================================
r12: top with SRAM clock buffers and split tie cells, to GDS
==============================================================

``make top-final THREADS=7 TOP=build/portree_mlse_b -o tile-final -o
tile-gds`` at commit 1f151d3, on the views of the routed tile of run r06
(one session per corner), then ``make top-gds`` with the same variables, followed
by ``signoff run signoff/portree_mlse.toml -D build=build/portree_mlse_b
-j 12 --record`` and the project's own checks on the same folder. The run
used seven threads, because run r11 held eight when it started. Like run
r11, it was meant for the tile of run r10 and got run r06's, whose database
was the one in this build folder.

Changes against run r11
=======================

Run r12 carries every change of run r11 (top SRAM clock buffers, hold
repair of the scan inputs, margins at global routing, the denser mesh) and
three more.

=======================================  =====================================
Change                                   Miss that it answers
=======================================  =====================================
Synthesis maps arrays to flops before    register matching failed on 17 of
``synth`` can widen them                 the estimator's pattern-sum flops
                                         (run r09)
A tie cell for each load, before global  one TIEHIx1 drove 135 pins at 755 ps
routing                                  of slew (run r11, global routing)
Design rules repaired again after hold   8 pins at 417 to 423 ps behind hold
repair at global routing                 buffers far from their loads (run
                                         r11, global routing)
=======================================  =====================================

Clock tree and global routing
=============================

The clock-tree stage's lines, late arrivals at SS with placement
parasitics:

.. code-block:: text

   u_channel_memory.u_sram clock pins on clock_sram_37019, fed from clknet_2_1__leaf_clock_east_root
   u_output_reorder.u_reorder_0.u_regfile clock pins on clock_sram_37020, fed from clknet_2_2__leaf_clock_east_root
   u_output_reorder.u_reorder_1.u_regfile clock pins on clock_sram_37021, fed from clknet_2_3__leaf_clock_east_root
   clock groups after balance
     tiles      8 sinks, late arrival  448.0 to  451.4 ps, mean  449.7 ps
     gates   3024 sinks, late arrival  451.9 to  477.5 ps, mean  459.8 ps
     west     193 sinks, late arrival  456.6 to  468.0 ps, mean  460.9 ps
     south   1798 sinks, late arrival  431.2 to  480.9 ps, mean  453.6 ps
     east     686 sinks, late arrival  447.9 to  486.1 ps, mean  456.3 ps
     middle    13 sinks, late arrival  447.8 to  466.5 ps, mean  459.1 ps
   clock delay buffers: 31

The table compares the stages with the flow's own figures, setup at SS and
hold at FF, in the functional mode.

=========================  ===============  ===============  ===============
Stage                      Run r09          Run r11          Run r12
=========================  ===============  ===============  ===============
Clock tree: setup          n/r              -6.7 ps          +4.7 ps
Clock tree: hold           n/r              +9.8 ps          +9.7 ps
Clock tree: hold buffers   5,573            5,231            5,270
Global route: setup        -23.3 ps         +2.4 ps          -22.2 ps
Global route: hold         +4.8 ps          +14.0 ps         +9.0 ps
Global route: slew misses  56 pins          11 pins          0
Instances after global     43,161           45,472           45,491
route
Global route time          574 s            2,045 s          2,844 s
=========================  ===============  ===============  ===============

The second design-rule repair cleared every slew and capacitance miss at
global routing, and cost 24.6 ps of setup against run r11: the worst path
runs again from the aligner's sample registers in the west strip to the
estimator's partial sums in the south strip.

Routing and final database
==========================

Detailed routing on seven threads took 2 hours 41 minutes and eight
iterations, and ended without violations:

.. code-block:: text

   violations by iteration: 18,035  3,772  3,032  183  10  1  1  0

The final stage read, on its extracted wires (flow's own figures, setup at
SS and hold at FF in the functional mode):

=========================  ===============  ===============
Final database             Run r09          Run r12
=========================  ===============  ===============
Setup WNS                  -54.4 ps         -35.3 ps
Setup TNS                  -4.49 ns         -1.15 ns
Hold WNS                   -14.8 ps         -17.5 ps
Slew misses                267 pins         42 pins
=========================  ===============  ===============

While run r12 waited to be judged, ``make top-gds`` with the same variables
ran the tile views, synthesis and every stage to the clock tree again,
because the tile's settings had changed in between (commit 4f1b418). Each of
them wrote a database with the same content, so the global-route, route and
final stages stood as they were. This is the first check that the top's
stages repeat exactly at a fixed thread count.

Sign-off
========

The sign-off command's lines for the checks that missed, without their
pending notes:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 143 s
           fail slew/func/SS: 42 pins over; worst _33545_/A1 0.3791 ns (at most 0.32), _33429_/A1 0.3782 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 145 s
           fail setup/func/SS: -0.035264 ns (at least 0), u_input_aligner.fine_shift[0]_reg/QN to u_input_aligner.g_slot[3].u_staging_slot.g_block[4].block_data[4]_reg/D; 90 of 13683 endpoints miss, by 1.146 ns in all
           fail hold/func/SS: -0.031572 ns (at least 0), smp_data[49] to u_input_aligner.sample_data[49]_reg/D; 6 of 13652 endpoints miss, by 0.07095 ns in all
           fail hold/func/FF: -0.015977 ns (at least 0), smp_data[49] to u_input_aligner.sample_data[49]_reg/D; 4 of 13652 endpoints miss, by 0.03653 ns in all
   OPEN  clocks       13 of 16 items passed, 491 s
           fail port_skew/func/SS/core_clk: 0.04917 ns (at most 0.04515), u_output_reorder.dec_data[30]_reg/CLK at 0.3914, mean 0.4405; 66 of 234 port registers over
           fail slew/func/TT: 116.64 ps (at most 60), u_input_aligner.u_start_scheduler.recent[113]_reg/CLK; 72 of 5859 pins over
   OPEN  ir           0 of 2 items passed, 748 s
           fail drop/VDD: 4.7516 % (at most 2), 33.3 mV at u_output_reorder.u_reorder_1.u_regfile (412.42, 169.44)
           fail drop/VSS: 2.6947 % (at most 2), 18.9 mV at u_output_reorder.u_reorder_1.u_regfile (412.42, 169.44)

Register matching now passes, so the pending row of run r09 was removed
(the command failed ``rtl`` only on that row: "nothing fails under the
pending row portree_mlse:rtl:registers: remove the row"). The hold misses in
``shift`` from the scan inputs are gone. The SRAM clock pins, which led the
clock slew misses of run r09, are off the list, and a leaf of the aligner's
start scheduler leads it now. The mesh took the drop at the reorder buffers
from 6.20% to 4.75% on VDD.

The project's own checks (``make check-flat-timing check-clock-flat
check-layout check-layout-bad check-scan-shift`` on this run's final folder
and the tile of run r06):

=========================  ==================================================
Check                      Result
=========================  ==================================================
Scan shift                 passed through all 28 chains (146, 1,902, 1,902
                           and 1,903 top flops, 1,292 or 1,293 per tile
                           chain)
Flat timing                setup -35.3 ps (SS func); hold -51.8 ps (SS
                           func), -53.2 ps (SS shift), -30.2 ps (FF func),
                           -32.5 ps (FF shift), all from smp_data[49];
                           add-compare-select loop +52.1 ps
Flat clock                 insertion 537.4 ps met, tile pins 205.1 to
                           265.5 ps met, skew 202.6 ps failed; the tile
                           session fails on run r06's tile (267.9 ps,
                           78.3 ps)
Layout                     SLVT share, channels, slices and the 90 power
                           sources on their M9 straps passed; tile
                           utilization 62.3% (run r06's tile) failed
Layout, bad inputs         failed on the moved slice sites, the moved VDD
                           bump and the missing VSS bumps, as it must
=========================  ==================================================

The flat hold reads 20 ps worse than the block's own, because the flat
session counts the port budgets from the mean arrival over every flop,
tiles included.

The command's verdict and its drc check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2560 s
           note: the deck ran on 194 of the die's 966 windows; --seed draws others
           note: 132452 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail mlse_tile: build/signoff/mlse_tile/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL portree_mlse (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run failed ``rtl`` only on the stale pending row, which is now removed,
so every remaining miss is a pending row. ``levels`` reads the tile's last
sign-off report in this build folder, which is that of the tile of run
r06.

Next pass
=========

The tile is built with the leaf balance of run r13 and signed off, and the
top is built on it from the same build folder. The top's remaining misses
are its setup inside the aligner, the input hold into the aligner's sample
registers (the west tree runs late against the port registers' mean), the
clock slew at an aligner leaf, the tile trunk's pins 60 ps apart, and the
IR drop at the reorder buffers. The flow needs an ECO stage whose router
survives the nets that hold repair rewires.

.. image:: images/r12_portree_mlse_routed.png
   :width: 700
