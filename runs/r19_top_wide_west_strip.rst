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

Detailed routing started from the second global route at twelve threads
(commit f0294da) and converged more slowly than run r16's, which had 2
violations after its fifth iteration. The router's counts after each
iteration were:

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
==========  ==========  ==========

Iteration 0 took 36 minutes, and the router had run for 3 h 50 min when
this record was written, with 9 violations left after iterations 11 and 12.
The run therefore has no extracted figures, ECO, final stage or sign-off
yet. The remaining markers were not read. Its global-route database stands
in the build folder, from which the routing can start again.
