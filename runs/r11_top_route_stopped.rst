.. ===========================================================================
.. r11_top_route_stopped.rst: top on the r06 tile, stopped in routing
.. ===========================================================================

=====================================================
r11: top on the tile of run r06, stopped in routing
=====================================================

``make top-gds THREADS=8 -o tile-final -o tile-gds`` at commit b6d7922. The
run was meant for the tile of run r10, but that tile had been built in
another build folder, and the views were written from the tile database in
this one, which is run r06's (84.456 x 84.24 um). The run was stopped by hand
in detailed routing, so it has no routed database and no sign-off run.

Changes against run r09
=======================

Each change answers a miss of the routed top of run r09.

====================================  ==========================================
Change                                Miss of run r09 that it answers
====================================  ==========================================
Each top SRAM gets its own BUFx8      clock slew 115.4 ps on 142 SRAM leaf pins
beside the nearest south or east
leaf buffer
Hold repair lifts the functional      shift hold -50.7 ps at SS on 8 scan inputs
mode's hold exception on the scan
inputs
Repair at global routing keeps 20%    setup -54.4 ps and 267 slew pins on
slew and capacitance margin and       extracted wires, hold -14.8 ps at FF
30 ps setup, 15 ps hold margins
M8 and M9 straps at a 10 um pitch     IR drop 6.20% at the east-edge reorder
(25 um before), M5 over the SRAMs     buffer, about 20 mV of it in the mesh
at half its pitch
====================================  ==========================================

Clock tree and global routing
=============================

The three SRAMs got their buffers, each fed from a leaf net of the east
tree:

.. code-block:: text

   u_channel_memory.u_sram clock pins on clock_sram_37152, fed from clknet_2_1__leaf_clock_east_root
   u_output_reorder.u_reorder_0.u_regfile clock pins on clock_sram_37153, fed from clknet_2_2__leaf_clock_east_root
   u_output_reorder.u_reorder_1.u_regfile clock pins on clock_sram_37154, fed from clknet_2_3__leaf_clock_east_root

The group balance came out as in run r09, with the east group at 429.8 to
470.8 ps after balance (run r09: 429.8 to 486.8 ps). The figures are the
flow's own, at SS for setup and FF for hold.

=====================  =================  ===================
Stage                  Run r09            Run r11
=====================  =================  ===================
Clock tree: setup      n/r                -6.7 ps
Clock tree: hold       n/r                +9.8 ps (5,231 hold buffers)
Global route: setup    -23.3 ps           +2.4 ps
Global route: hold     +4.8 ps            +14.0 ps (1,216 more)
Global route: slew     56 pins over       11 pins over
Instances              43,161             45,472
Global route time      574 s              2,045 s
=====================  =================  ===================

Detailed routing
================

The run was stopped by hand 93 minutes into detailed routing, at 17.5 GB,
because its log had shown no line since the router reached 10% of its first
iteration after 3 minutes (run r09 had passed 40% of the same iteration
after 11 minutes). That reading was wrong: the stage's log and the make
output are written in blocks of 8 KB, and both stood at exactly 8,192 bytes,
so the lines after 10% were still in the buffer. A backtrace taken before
the stop showed the router's workers setting up their fixed shapes and
working their route queues, which is normal progress. Run r12, started 50
minutes after this one from the same clock stage settings, went on and
routed, so this run was stopped for no fault of its own.

The router had warned of one net:

.. code-block:: text

   [WARNING DRT-0120] Large net _23874_ has 135 pins which may impact routing performance. Consider optimization.

That net is the output of a single TIEHIx1, which synthesis leaves for each
constant of a module. At global routing it also carried the worst slew
misses (755 ps at the fabric reset synchronizer's SETN), so run r12 gives
each load a tie cell of its own and repairs the design rules again after
hold repair.

Not checked
===========

Nothing after global routing: no routed database, no extraction, no
sign-off run and no own check were made from this run.
