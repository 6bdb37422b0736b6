.. ===========================================================================
.. r19_top_wide_west_strip.rst: wider west strip, gates balanced
.. ===========================================================================

==================================================================
r19: a wider west strip for the aligner, clock gates balanced
==================================================================

``make top-grt TILE_DB_TARGET= -o tile-gds -o tile-final`` from an empty top
folder, on the tile of run r17, at twelve threads and the scripts of commit
98928b2. Probe x5 took this run's placement and ran the clock and
global-route stages again at commit e06074d.

Cause
=====

Run r18's global route ended at -66.3 ps. Its worst path, from
``u_input_aligner/fine_shift[1]_reg`` into a staging register, had an
``AOI21x1`` driving 52.9 fF. A session that loaded r18's database and
estimated the same net from its placement read 7.7 fF and +290 ps on that
path, and a fresh global route of the database took 12 extra iterations to
remove overflow before it ended clean:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 12/100
   M3              1169652        277657           23.74%             0 /  0 /  0

On that fresh route the same database read -71.5 ps setup and -66.1 ps hold
at FF, with staging flops behind one gate 130 ps later than their launch
flops, and ``u_input_aligner/sample_data[106]_reg`` driving 46.1 fF into the
estimator. The aligner's buses (the 288-bit shifted word and two 144-bit
group words into four staging slots) run along the strip, whose 23.4 um
width left too few vertical tracks. The router detoured signal and clock
nets there, and each route of the database gave different detours.

Fix
===

* The west strip is 34.128 um wide (was 25.056), and the die 439.776 x
  224.640 um (98,791 um2, within the 99,000 um2 goal). The aligner's region
  is 32.508 x 119.340 um in place of 23.436 x 165.240 um, and the sample
  pins lie over it (0.06 to 0.54 of the west edge).
* The global-route stage repairs design rules once more after its last
  legalization, which had left 58 slew misses in r18.
* The clock stage balances each of the aligner's 21 clock gates before the
  groups (commit ea97a28). At r19's clock stage the gated flops spread over
  75 ps, while the flops of each gate stayed within 8 ps.

The placed top, each unit in its colour, run r19 at commit 98928b2:

.. image:: images/r19_portree_mlse_placed_units.png
   :width: 640

Clock tree
==========

The clock stage placed its limit of 60 delay buffers. The groups came
within 439.5 to 515.2 ps, the flops behind the aligner's gates over 75 ps
of that (439.5 to 514.9 ps). The stage ended at +6.6 ps setup and +9.8 ps
hold at FF (r18: +1.1 and +10.0 ps).

Global route
============

The first global-route stage of this run is void. Its scripts were edited
while it ran, and the tool's ``source`` reads a script line by line as it
runs it, so the stage ran part of the new text at the old offsets and
stopped with:

.. code-block:: text

   Error: global_route.tcl, 195 invalid command name "---------"

The stage ran again from the clock database at commit ea97a28, which also
balances the aligner's gates on the global routes (43 delay buffers). On the
first global routes the stage read -74.4 ps setup and -5.2 ps hold at FF.
The setup repair reached +14.4 ps against its 50 ps margin, the hold repair
at SS, TT and FF found 1,914 endpoints and placed 2,353 hold buffers, and
nine clock drivers were sized up. The stage ended after 3,865 s:

.. code-block:: text

   setup WNS (SS)                  4.3 ps
   setup TNS (SS)                  0.0 ps
   hold WNS (FF)                   0.7 ps
   hold WNS (SS)                  -0.4 ps
   instances                     50075

Three pins in the aligner stay over the slew limit (the worst 550.7 ps at
``u_input_aligner/_18440_/Y``).

Probe x5
========

Probe x5 took this run's placement and ran the clock stage with the
aligner's gates balanced first (commit e06074d, 120 delay buffers at most),
then the global-route stage. At its clock stage the gates' means came within
21 ps (34 buffers), but the latest gate set a higher target for every
group, and the stage placed 69 delay buffers and overshot on two groups
(configuration unit 543.8 ps, reorder 522.5 ps). It ended at +9.7 ps setup
and +8.6 ps hold at FF, but on the global routes the groups reached 498.5
to 562.1 ps, the hold repair placed 3,139 buffers, and the stage ended after
4,982 s at:

.. code-block:: text

   setup WNS (SS)                -24.2 ps
   setup TNS (SS)               -364.4 ps
   hold WNS (FF)                  -4.3 ps
   hold WNS (SS)                  -3.9 ps

Every failing path of its report starts at the estimator's
``memory_write_reg``, whose select crosses the die to the channel memory's
write registers. The flow therefore balances the gates on the global routes
only, as run r19 did (commit fbff058).

Detailed routing
================

The first detailed routing started from the second global route at twelve
threads (commit f0294da) and converged more slowly than run r16's, which
had 2 violations after its fifth iteration. The session that ran it ended
after 3 h 50 min, with 9 violations left after iterations 11 and 12, and
wrote no database. Routing ran again from the same global-route database at
commit 3a83682, which caps the top's detailed routing at 20 iterations. It
repeated the first attempt's counts, since the thread count was the same,
and ended after 14,229 s. The router's counts after each iteration were:

==========  ==========  ==========
Iteration   r16         r19
==========  ==========  ==========
0           18,025      21,277
1           4,020       5,563
2           3,041       5,160
3           233         563
4           2           145
5           1           109
6           1           91
7           not run     77
8           not run     67
9           not run     20
10          not run     10
11          not run     9
12          not run     9
13 to 15    not run     2
16 to 20    not run     1
==========  ==========  ==========

Iterations 7 and 8 took about 20 minutes each on a single worker. The one
marker left lies between two port pins that the router cannot move:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:core_clk net:fab_clk
           bbox = (219.9120, 0.0000) - (219.9360, 0.1310) on Layer M5

The pin placer had put ``fab_clk`` on the M5 track next to ``core_clk`` at
the south centre, since it keeps its own pins apart but not from the clock
pin that the floorplan places first. Commit 501567d keeps 0.5 um clear on
each side of the clock pin, and a floorplan of the top at that commit puts
``fab_clk`` at 220.416 um and the resets at 219.264 and 219.360 um, with
``core_clk`` at 219.888 um.

ECO
===

The ECO stage ran at commit 83b51de, the first at the top with the
threshold-voltage swaps of run r21. On the extracted wires the routed
database read 80 ps worse than its global route for setup:

.. code-block:: text

   setup WNS (SS)                -75.6 ps
   setup TNS (SS)              -1741.9 ps
   hold WNS (FF)                  -3.5 ps
   hold WNS (SS)                 -19.0 ps

The swaps repaired both without moving a cell:

.. code-block:: text

   eco: setup swap round 0, 97 endpoints under 10.0 ps, 1023 cells swapped, setup 18.8 ps, hold -19.1 ps
   eco: hold swap round 0, 123 endpoints under 10.0 ps, 382 cells swapped, setup 18.8 ps, hold 9.0 ps
   eco: hold swap round 1, 9 endpoints under 10.0 ps, 6 cells swapped, setup 18.8 ps, hold 9.0 ps

The design-rule repair then found 19 slew misses and placed 14 buffers, the
hold repair placed 8 hold buffers for the last endpoints under its 10 ps
margin, and the three window-start buffers were sized to ``BUFx4``. That
left 25 cells added, resized or moved and 46 nets to route again:

.. code-block:: text

   eco: 25 cells added, resized or moved, 46 nets touched, 24 wires removed
   setup WNS (SS)                 18.8 ps
   hold WNS (FF)                  10.0 ps
   hold WNS (SS)                  13.0 ps
   instances                     50097

The 80 ps between global route and extraction on setup was not broken down
by layer. A session on the routed database with the ECO's extracted
parasitics gives the worst path, from the estimator's ``memory_write_reg``
across the south strip into the channel memory's write registers, the path
that led r19's global route too (+4.98 ps there):

.. code-block:: text

   479.7  479.7   clock network delay (propagated)
     2   22.8   32.7  111.8  755.4 ^ wire1177/Y (BUFx16f_ASAP7_75t_L)
     1   23.3   20.1   75.5 1156.0 v wire675/Y (BUFx16f_ASAP7_75t_L)
     1   20.2   18.0   70.4 1226.4 v wire674/Y (BUFx16f_ASAP7_75t_L)
     1   23.6   21.0   82.9 1309.2 v wire673/Y (BUFx16f_ASAP7_75t_L)
   436.1 1339.1   clock network delay (propagated)
                  -75.6   slack (VIOLATED)

Fourteen buffers carry the select across the die, and the seven wire
repeaters among them each drive 12 to 24 fF at 42 to 112 ps. The capture
clock at the channel memory's registers is 43.6 ps earlier than the launch
clock at the estimator's.

The ECO's routing of the 46 nets was a full detailed-routing pass at twelve
threads, whose counts after each iteration were 767, 334, 317, 36, 23, 21,
21, 1, 1 and 0. It took most of the stage's 8,468 s, and it also cleared
the spacing marker between the two clock pins, which the first routing had
kept for eight iterations.

Final stage
===========

The final stage (133 s) filled the rows, extracted the routed wires and
timed the database at SS and FF:

.. code-block:: text

   setup WNS (SS)                 18.6 ps
   setup TNS (SS)                  0.0 ps
   hold WNS (FF)                   7.8 ps
   hold WNS (SS)                  13.2 ps
   instances                    167610

The routed top from the final GDS, M2 to M7, drawn by
``flow/tools/gds_image.py`` (run r19, ECO and final stages at commit
83b51de):

.. image:: images/r19_portree_mlse_routed.png
   :width: 640

Eight pins stay over the 320 ps slew limit at SS, six of them in the
reorder (the worst ``u_output_reorder/_5642_/B1`` at 357.7 ps) and two in
the aligner. The worst setup and hold figures are the stage's own, on the
flow's extraction; sign-off's are in the next section.

Sign-off
========

``signoff run signoff/portree_mlse.toml -j 8 --record`` on the final
database and GDS, with the pending rows of commit 83b51de, in 3,517 s of
drc and about an hour in all:

.. code-block:: text

   figures: ... setup_slack_ns=0.018595 hold_slack_ns=0.008118 ...
   SIGNOFF FAIL portree_mlse (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  placement, size, structure, design, equiv, grid, coverage, parasitics,
         bench, corners, crossings, macros, gatesim, power, constrained,
         exceptions, sdc, lvs, rtl, routing, mutants, drc, levels, goals
           note: 168910 markers lie in 20 rules that stock blocks break too, and are not judged
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_output_reorder/_5642_/B1 0.3577 ns (at most 0.32)
   FAIL  slack        42 of 44 items passed
           fail pending/setup/*: nothing fails under the pending row portree_mlse:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row portree_mlse:slack:hold/*: remove the row
   FAIL  clocks       14 of 17 items passed
           fail port_skew/func/SS/core_clk: 0.068257 ns (at most 0.04515), u_output_reorder/dec_data[11]_reg/CLK at 0.3816, mean 0.4499; 75 of 234 port registers over
           fail pending/slew/*: nothing fails under the pending row portree_mlse:clocks:slew/*: remove the row
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.4711 % (at most 2), 24.3 mV at u_output_reorder/u_reorder_1.u_regfile (433.588, 171.6)

Setup and hold pass in both modes at every corner, and the clock slew
passes, so their pending rows go. The port skew check is new against r16:
the reorder's output registers sit 68.3 ps before the port registers' mean,
since r19 balanced only its tile pairs and gates on the global routes and
left the reorder's tree 40 ps early there. The static drop on VDD rose from
r16's 1.89% to 3.47% at the east reorder register file. The layout check
puts r19's VDD bumps 34.2 um from the east edge and its VSS bumps 11.2 um,
which is the likely cause and was not confirmed.

The project's own checks on the same databases:

==================  ========  ==================================================
Check               Result    Figures
==================  ========  ==================================================
flat timing         pass      SS func +3.5 ps setup, +13.2 ps hold; FF func
                              +8.3 ps hold; shift +3.2 ps hold at FF
flat clock          fail      insertion 526.0 ps (595), skew 170.4 ps (100),
                              top flops 407.6 to 526.0 ps late
views               running   the tile's four sessions pass (8.6 ps at SS);
                              the top's were running when this was written
layout              pass      SLVT 1,023 of 40,985 cells (2.5%), channels
                              10.152 and 10.260 um
scan shift          pass      all 28 chains
==================  ========  ==================================================
