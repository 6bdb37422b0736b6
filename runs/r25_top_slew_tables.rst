.. ===========================================================================
.. r25_top_slew_tables.rst: top on slew-table views, chains by clock group
.. ===========================================================================

==============================================================
r25: top on slew-table views, chains by clock group
==============================================================

Run r25 rebuilds the top from the tile's views, in a clean clone whose tile
stages are those of run r24 (every tile stage up to date under its stamps,
so not run again). It takes three changes that each change the top's
stages from the views or the floorplan on:

- The timing views of commit 7bc522a, whose checks are tables of the data
  and clock slews and whose clock-to-output arcs are tables of the clock
  slew and the load (integration notes, section 8). The top of run r19 saw
  up to 374 ps at a tile's ``scan_in`` pin and 45.8 to 60.4 ps at its
  ``core_clk`` pin, where the scalar model of one ideal slew was up to
  39.7 ps off.
- The top's scan chains stitched one clock group after another (commit
  b54dbcf, probe x12), which took the clock stage's hold buffers from 6,048
  to 1,920 in the probe.
- The floorplan's removal of the buffers that synthesis places after a tie
  cell (commit a18790c), so that the global-route stage gives each of the
  tiles' constant ``ws_engine[2]`` pins a tie cell of its own.

Views
=====

The views stage wrote 1,132 tables for each corner, on 4 clock slews (5 to
90 ps) and 5 data slews (5 to 320 ps), in 115 to 126 s a corner against
about 40 s for one model. The largest change across a table's slews is
58.6 ps at SS. The tile's views check on them (``make check-views
VIEWS_LEVELS=tile``) passes, and its failing case fails on the slower
``rs_valid`` alone. The table compares its largest differences with those
of run r17's scalar models of the same tile netlist:

===========  =================  ====================  ==================
Corner       Ports              r17 (scalar models)   r25 (slew tables)
===========  =================  ====================  ==================
SS           drivers and loads  8.6 ps                3.0 ps
SS           ideal              0.0 ps                0.4 ps
FF           drivers and loads  3.2 ps                1.4 ps
FF           ideal              0.0 ps                0.4 ps
===========  =================  ====================  ==================

Synthesis gave the same 26,045 cells as run r24.

Stages to the clock tree
========================

A first pass was started at commit 0d01106, without the floorplan's tie
change, and stopped in global routing when run r24's sign-off found the
constant tile pins. The run was started again from the floorplan at commit
a18790c, whose log reads ``constants: 4 buffers removed after tie cells``
(the aligner's four; the four buffers of the top's own constant outputs
drive ports and stay). The table gives the clock stage's figures against
run r24's.

======================================  ==================  ==================
Figure                                  r24                 r25
======================================  ==================  ==================
hold buffers at the clock stage         6,048               1,871
setup at SS, WNS                        -11.4 ps            +8.0 ps
hold at FF                              +9.6 ps             +9.7 ps
instances                               46,549              42,047
clock stage time                        930 s               655 s
======================================  ==================  ==================

The placed top, each unit in a colour of its own (``make top-image``, run
r25 at commit a18790c). The placement report reads -30.4 ps of setup with
ideal clocks, against -14.3 ps in the first pass.

.. image:: images/r25_portree_mlse_placed_units.png
   :width: 640

Global routing
==============

Global routing ended in 4,041 s (r24: 5,227 s). Its balance expected a flat
skew of 81.8 ps:

.. code-block:: text

   clock balance target 504.4 ps: flat skew 81.8 ps and latest arrival 523.7 ps expected with 5% derate
   clock balance pass 0: 35 delay buffers
   clock balance pass 1: 15 delay buffers

No pin was over the slew or capacitance limit at the end of the stage. The
table gives its figures against run r24's.

=========================  ==================  ==================
Figure                     r24                 r25
=========================  ==================  ==================
setup at SS, WNS           -31.3 ps            -8.5 ps
setup at SS, TNS           -386.5 ps           -10.1 ps
hold at FF                 +8.1 ps             +14.0 ps
hold at SS                 +27.2 ps            +36.2 ps
instances                  49,627              44,045
stage time                 5,227 s             4,041 s
=========================  ==================  ==================

Detailed routing waited for run r24's second ECO pass, since two detailed
routing sessions of the top do not fit in the machine's memory together,
and started once that pass's routing had ended, beside r24's sign-off and
own checks. Its first three iterations left 14,829, 2,821 and 2,294
violations (r24: 17,850, 3,970 and 3,430). It ended with no violation
after 9 iterations (14,829, 2,821, 2,294, 73, 9, 7, 6, 6, 0) in 8,768 s, against r24's 7,843 s on a machine
it did not share. The ECO stage had not started when this record was
written.

Probe x13: delay buffers removed after legalization
===================================================

The clock stage measures each delay buffer at its root, before the one
legalization that follows the balance, and legalization spreads the chain:
in r25's clock database the configuration decoder's root has 14 delay
buffers ahead of it over 26.4 um of chain. After legalization its group was
27 ps after the target (504.2 against 476.8 ps), the reset synchronizers'
20 ps and the estimator's 15 ps, and no later balance can make a group
earlier. Probe x13 (branch x13, commit c29b193, run on r25's placed
database at 12 threads beside r25's routing) removes the buffer next to
the root of a group that legalization leaves later than the target by half
its last step, and legalizes again. The log reads ``clock delay buffers
removed after legalization: 3``, and the table gives the groups' mean late
arrivals at SS on placement estimates.

====================  =====================  =====================
Group                 r25                    x13
====================  =====================  =====================
tiles                 476.8 ps               476.8 ps
gates                 477.0 ps               477.0 ps
input_aligner         477.4 ps               477.4 ps
preamble_estimator    491.7 ps               473.1 ps
reset_control         496.4 ps               476.9 ps
config_unit           504.2 ps               484.2 ps
channel_memory        480.7 ps               480.7 ps
output_reorder        483.3 ps               483.3 ps
spread of the means   27.4 ps                11.1 ps
====================  =====================  =====================

At the end of the clock stage (735 s) x13 reads -8.1 ps of setup at SS
(TNS -84.4 ps) against r25's +8.0 ps, +9.7 ps of hold at FF as in r25, and
1,906 hold buffers. The estimator's clock, 18.6 ps earlier, takes that much
from the paths into it, among them the aligner's sample register to the
partial sums, which were the top's worst paths before. No stage after the
clock tree was run from x13's database, so its effect on the flat skew at
global routing and after the ECO is not measured, and main's clock stage
is left as r25 ran it.
