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
it did not share.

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
partial sums, which were the top's worst paths before. Global routing was then run from x13's clock database at the same commit
(2,107 s on a machine it did not share). The table gives its figures
against r25's global routing, with the range of late arrivals over the
clock groups after the stage's balance.

==============================  ======================  ======================
Figure                          r25                     x13
==============================  ======================  ======================
setup at SS, WNS                -8.5 ps                 -3.8 ps
setup at SS, TNS                -10.1 ps                -3.8 ps
hold at FF                      +14.0 ps                +11.3 ps
balance target                  504.4 ps                484.5 ps
flat skew expected              81.8 ps                 79.2 ps
late arrivals of the groups     490.8 to 528.0 ps       471.2 to 507.0 ps
configuration decoder group     519.7 to 522.9 ps       499.0 to 502.4 ps
instances                       44,045                  43,899
==============================  ======================  ======================

The removal moves the whole tree about 20 ps earlier and costs no setup
at global routing, but the spread of the late arrivals narrows by only
1.4 ps, and the configuration decoder's group is still among the latest,
so the expected flat skew falls by 2.6 ps. No stage after global routing
was run from x13, and main's clock stage is left as r25 ran it.

Tile sign-off and release run
=============================

The clone lies under the project's parent folder, so sign-off's lock
check ran there and passed. The tile's sign-off and its release run, on
the database of run r24, read:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run (``signoff run signoff/mlse_tile.toml --release -j 3``,
1,995 s, beside the top's ECO stage) passed its bars for mutants and
coverage and compared its figures with ``runs/signoff.csv`` within 2%
(record, 15 items).

ECO stage
=========

The ECO stage and everything after it ran in a clean clone at commit
eca8a1a, under ``make -j3 signoff`` (commit 0c8174e, which changes only
the order of the sign-off targets, was pulled before any sign-off target
started). Every stage up to detailed routing was up to date under its
stamp. The tile's ECO stage ran again, since ``eco.tcl`` is among its
inputs, and its database left the tile's final stage up to date. The
tile's sign-off ran beside the top's ECO stage.

On the extracted wires of the routed database the top read -114.2 ps of
setup at SS (TNS -868.7 ps) and +8.9 ps of hold at FF, against -8.5 ps and
+14.0 ps on the global routes. The slew step found 75 pins within its 15%
margin of the 320 ps limit (the worst 364.7 ps, at ``wire1973/A``), none
of them on a constant net, and gave their 47 nets a repeater each. The balance on the
extracted wires then expected a flat skew of 78.4 ps:

.. code-block:: text

   clock balance target 481.5 ps: flat skew 78.4 ps and latest arrival 499.7 ps expected with 5% derate
   clock balance pass 0: 7 delay buffers
   clock balance pass 1: 0 delay buffers
   eco: setup swap round 0, 38 endpoints under 10.0 ps, 401 cells swapped, setup 1.6 ps, hold 3.6 ps
   eco: hold swap round 0, 4 endpoints under 10.0 ps, 5 cells swapped, setup 1.6 ps, hold 9.6 ps
   eco: 133 cells added, resized or moved, 239 nets touched, 42 wires removed

The table gives the stage's own figures (``reports/summary_*.txt``) at SS
for setup and at FF for hold.

=====================  ==========  ==========  ============
Step                   setup WNS   setup TNS   hold at FF
=====================  ==========  ==========  ============
routed, extracted      -114.2 ps   -868.7 ps   +8.9 ps
after the swaps        +1.6 ps     0           +9.6 ps
after the repairs      +18.5 ps    0           +10.1 ps
=====================  ==========  ==========  ============

The routing of the 239 changed nets stopped 19.5 minutes in, at 60% of
the first iteration, on a pin that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input_aligner/g_slot\[1\].u_staging_slot.g_block\[3\].block_data\[125\]_reg/SE does not have access point
   eco: no access point for u_input_aligner/g_slot\[1\].u_staging_slot.g_block\[3\].block_data\[125\]_reg/SE, wires of all 35643 routed nets removed

The stage's fallback for this error (run r23 met it twice, on two
different flops) removes every signal wire and routes again from the
global routes, so the stage took a whole detailed routing more. The flop
sits among 15 scan flops of the aligner's staging blocks within 3 um, in
the densest part of the west strip.

The second routing ran in the session that had stopped. Its iterations
left 16,612, 4,687, 3,905, 1,758, 1,660 and then 1,657 violations, and
iterations 6 to 10 took no time and changed nothing, so the stage ended
after 9,395 s with 1,657 violations in its summary (346 shorts on M2, 246
on M3, 175 on M4). The routing stage, which routed the same guides in a
session of its own, ended with none. Sign-off's routing check found no
rule violation and no short on the final database. Probe x14 below routed
the same database in a session of its own, and each of its iterations
left exactly 1,657 violations fewer, so the count of the stopped session
held the stopped routing's markers, while the wires came out the same.
Commit dc8a3fb routes in a new session after DRT-1231, from a database
written with every signal wire removed, and takes the count from that
session.

Sign-off and own checks
=======================

``make -j3 signoff`` started the top's sign-off and the own checks once
the final stage and the views had ended (final 110 s, views 128 to 139 s a
corner). With the router's count in the ECO summary, the full sign-off
was stopped after a minute and run without drc, lock and mutants (``--only``,
``-j 3``, its own ``--out``), and drc was run by itself after it. The
mutants are those of the RTL, which passed in run r24 and in the tile's
release run above.

.. code-block:: text

   SIGNOFF PARTIAL portree_mlse (not signed off): 25 passed; open: electrical; not run: lock, mutants, frozen, antenna, drc, rebuilt, faults, record
   fail slew/func/SS: 2 pins over; worst u_output_reorder/wire2962/A 0.3373 ns (at most 0.32), u_output_reorder/wire3128/A 0.3214 ns (at most 0.32)
   setup_slack_ns=0.014191 hold_slack_ns=0.010214 die_area_um2=98791 power_mw=202.65

Every slack, clock, routing, IR drop, lvs, equivalence and level item
passed. The two slew pins were under the slew step's 272 ps on the routed
database, so the step gave them no repeater, and went over the limit on
the wires of the second routing. ``wire2962`` is a BUFx12 that
``wire2963`` drives across 97.6 um of the reorder's region. The table
gives the top's sign-off figures against run r24's after its second ECO
pass.

===============================  ==================  ==================
Figure                           r24                 r25
===============================  ==================  ==================
setup at SS                      +26.2 ps            +14.2 ps
hold at FF                       +0.8 ps             +10.2 ps
slew pins over 320 ps            2 (333.7 ps)        2 (337.3 ps)
clock slew at TT                 45.6 ps             42.3 ps
port skew, core_clk at SS        7.5 ps              12.7 ps
IR drop, VDD and VSS             1.93%, 1.36%        1.93%, 1.36%
power at TT (workload)           203.4 mW            202.7 mW
wire length                      755,491 um          697,936 um
cell area                        6,092.5 um2         5,641 um2
===============================  ==================  ==================

The project's own checks ran beside the sign-off. The scan shift through
all 28 chains, the four-state reset, flat timing and the layout check
pass, and each failing case fails as it must. Flat timing reads +14.2 ps
of setup at SS and +8.4 ps of hold at FF in the functional mode, +49.5 ps
on the add-compare-select loop, and 28.7 ps of hold at SS in shift. The
layout check counts 401 SLVT cells among the top's 35,056 standard cells
(1.1%). Two checks fail:

.. code-block:: text

   FAIL  core_clk skew              108.5 ps, limit 100
         core_clk late spread        48.2 ps
   ok    core_clk insertion         506.5 ps, limit 595
   views top SS ideal:  largest difference 15.3 ps, limit 10.0 (scan_out[4] from scan_mode, min)
   views top SS sdc:    largest difference 12.1 ps, limit 10.0 (scan_in[8] setup)

The table gives the flat clock's groups at SS with derate (early minimum,
late minimum and late maximum arrival).

=================  =======  =========  =========  =========
Group              Sinks    Early min  Late min   Late max
=================  =======  =========  =========  =========
top flops          5,709    405.6 ps   462.9 ps   500.5 ps
top SRAMs          5        439.4 ps   500.9 ps   506.5 ps
tile SRAMs         16       409.1 ps   466.2 ps   483.4 ps
tile flops         31,024   398.0 ps   458.3 ps   493.7 ps
=================  =======  =========  =========  =========

The skew runs from the top SRAMs' latest late arrival (506.5 ps) to tile
6's earliest early one (398.0 ps). The ECO's balance had expected 78.4 ps
with a latest arrival of 499.7 ps, so its estimate of the earliest early
arrival (about 421 ps) was about 23 ps later than the flat check's, and
its latest arrival 6.8 ps earlier; the balance's estimate of the tiles'
early arrival is where the two part. The tiles' own flops span 398.0 to
493.7 ps with derate, 95.7 ps of the 100 ps, so the skew meets its limit
only if every top register's late arrival stays under about 498 ps. The
top SRAMs (500.9 to 506.5 ps) and the latest top flops (500.5 ps) are
over it by up to 8.5 ps. It is 108.5 ps against r24's 117.1 ps,
the fourth attempt that misses the limit, and stays in
``signoff/pending``. The views check's largest differences at SS fell from
24.0 to 12.1 ps with the constraints' drivers and from 17.6 to 15.3 ps
with ideal ports, and at FF they pass (8.8 and 9.0 ps). The check also
stays in ``signoff/pending``.

Probe x15: routing only the changed nets
========================================

The ECO stage's router reads the global routes of every net and, in its
first iteration, routes every net again, so a pass that changes 239 nets
costs as much as the routing stage. Probe x15 tried the tile's routed
database (run r24) at two threads: the wires of 50 signal nets were
removed, as an ECO would, and the guides of the 28,152 nets that kept
their wires were cleared, so that the router had guides for the 50 nets
alone. Its track assignment then took 7,572 and 5,168 wires instead of the
whole design's, and its first iteration took 51 CPU minutes and left 322
violations, against 83 CPU minutes and 10,296 violations in the tile's
routing stage. Its second iteration still visited every part of the die
(70% in 19 minutes), so the probe was stopped there, with its routing
unfinished and not checked. About half of each iteration's time is saved
this way, which was not taken into the ECO stage.

Drc
===

Sign-off's drc was run by itself (``--only drc``, ``-j 3``, its own
``--out``) once the rest had run, beside probe x14 and the own checks, and
passed in 7,715 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7715 s
           note: the deck ran on 203 of the die's 1012 windows; --seed draws others
           note: 156130 markers lie in 20 rules that stock blocks break too, and are not judged

With drc, 26 of sign-off's checks pass on r25's top, and the two slew pins
are its only open item. The lock check and the mutants were not run on
the top in this run (the tile's release run ran both).

Probe x14: the ECO's second routing in a session of its own
===========================================================

Probe x14 removes every signal wire from r25's ECO database and routes it
with the routing stage's script in a new session at twelve threads, which
is what the ECO stage of commit dc8a3fb does after DRT-1231. Its first three
It ended with no violation after 8 iterations (14,955, 3,030, 2,248, 101,
3, 1, 1, 0) in 2 hours 11 minutes, beside the sign-off's drc and the own
checks. Each count is exactly 1,657 below that of the same iteration in
r25's ECO stage (16,612, 4,687, 3,905, 1,758, 1,660, 1,657). On its
extracted wires, timed at SS, TT and FF with the top's constraints in the
probe's own session, it reads the same two slew pins and the same slacks
as r25's sign-off:

.. code-block:: text

   u_output_reorder/wire2962/A           320.00  337.35  -17.35 (VIOLATED)
   u_output_reorder/wire3128/A           320.00  321.43   -1.43 (VIOLATED)
   worst slack max 14.19
   worst slack min 10.21

So the ECO stage of commit dc8a3fb, run on r25's routed database, would
give the same layout with a clean count, and the two slew pins would
remain. On the routed database's extracted wires the two pins read 261.1
and 249.9 ps, under the slew step's 272 ps, and the routing from the
global routes raised them by 76 and 72 ps. Both are BUFx12 to BUFx12 hops
of 96 to 99 um in the reorder's region, where x14's wires give ten such
hops over 265 ps at SS; of the 1,625 BUFx12 nets longer than 90 um on the
top, most read under 100 ps, so length alone does not mark them. Routing
from the global routes invalidates the slew step's reading of the routed
wires, so after such a routing the stage needs to extract and take the
slew step again before it ends, which it does not yet do.
