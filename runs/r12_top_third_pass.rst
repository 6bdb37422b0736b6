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

ROUTING_PLACEHOLDER
