.. ===========================================================================
.. r26_electrical_items.rst: run r25 rebuilt, electrical items of the top
.. ===========================================================================

==================================================
r26: run r25 rebuilt, electrical items of the top
==================================================

Run r26 rebuilds both levels from an empty build folder in a clean clone at
commit 5e36414, whose stage inputs are those of run r25's ECO and final
stages, and runs sign-off's electrical check alone on the top. Its purpose
is to show under which items of that check the top fails, so that the
pending row can name those items and no others. No other sign-off check was
run, and the project's own checks were not run.

Stages
======

The stages ran with the machine to themselves, the tile at 8 threads and the
top at 12. Every figure that can be compared with run r25 is the same, so
the layout is taken to be r25's. The table gives the stage times and the
figures read.

==================  ==========  ==============================================
Stage               r26 (s)     Figures
==================  ==========  ==============================================
tile, to GDS        1,632       routing 1,160 s
top views           155         three corners, one session each
top, to clock tree  692
global routing      2,176       -8.5 ps setup, +14.0 ps hold at FF, 44,045
                                instances (r25 the same)
detailed routing    3,554       violations 14,829, 2,821, 2,294, 73, 9, 7, 6,
                                6, 0 (r25 the same, in 8,768 s)
ECO                 5,904       47 slew repeaters, 7 clock delay buffers, 401
                                SLVT and 5 RVT swaps, 239 nets rerouted;
                                DRT-1231 on the same aligner pin, then routing
                                from the global routes in a session of its own:
                                14,955, 3,030, 2,248, 101, 3, 1, 1, 0 (probe
                                x14 the same)
final               123         +14.2 ps setup at SS, +10.2 ps hold at FF
==================  ==========  ==============================================

The ECO's routing in a session of its own ran while the stopped session
kept its database, and the two together held 46.4 of the machine's 47.2 GB.

Electrical check
================

``signoff run signoff/portree_mlse.toml --only electrical -v`` on the final
database, with the pending row then keyed ``portree_mlse:electrical:slew/*``
(the row's reason after each failing item, and four capacitance lines, left
out here):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 169 s
           fail slew/func/SS: 2 pins over; worst u_output_reorder/wire2962/A 0.3373 ns (at most 0.32), u_output_reorder/wire3128/A 0.3214 ns (at most 0.32)
           pass capacitance/func/SS: 0 pins over; worst u_input_aligner/_14665_/Y 18.9 fF (at most 23.04)
           fail slew/func/TT: 1 pins over; worst u_output_reorder/wire2962/A 0.3303 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_output_reorder/wire2962/A 0.3275 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; ...
           fail slew/shift/TT: 1 pins over; ...
           fail slew/shift/FF: 1 pins over; ...
           pass capacitance/shift/FF: 0 pins over; worst u_input_aligner/_14665_/Y 20.01 fF (at most 23.04)
           pass port_buffers: 0 ports meet logic with no buffer or pad between
           note: neither Liberty nor the SDC limits fanout

The six failing items are the slew items of both modes at SS, TT and FF,
each on the two reorder pins of run r25, and all six lie under the row.
The six capacitance items and the port buffers pass, and no fanout limit
applies. A new miss of any of those would now fail sign-off. The tile's
electrical check on its rebuilt database passes all of its 13 items
(worst slew 289.3 ps at SS).

The verdict with the row is SIGNOFF PARTIAL for this run of one check, and
the top stays open on the two slew pins, whose cause is in the record of
run r25.
