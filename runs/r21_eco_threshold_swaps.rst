.. ===========================================================================
.. r21_eco_threshold_swaps.rst: ECO by threshold-voltage swaps, tile probe
.. ===========================================================================

===============================================
r21: ECO by threshold-voltage swaps, tile probe
===============================================

The ECO stage of commits 1ca62c8 and later, run on the routed database of
run r20 with a copy of the tile's settings whose ECO margins were raised to
40 ps for setup and 8 ps for hold, so that the swaps have work to do. The
final stage, the GDS and the sign-off checks placement, lvs, routing,
equiv, slack and drc then ran on its database, at two threads beside the
top's detailed routing, with a copy of the tile's sign-off configuration
that names the probe's files. This probe is not a run of ``make``.

Cause
=====

The top's ECO stage had never ended within a session. Its routing is a full
detailed-routing pass, whatever the number of changed nets: in run r16 the
router read 382,781 guides, the whole design, and its first iteration took
32 minutes on twelve threads. A probe on the tile that kept the guides of
the changed nets only still swept every worker of the die in its first
iteration, at the same rate as a full routing.

Fix
===

The ECO stage now swaps cells before it buffers. The LVT cells of each path
under the setup margin go to SLVT, and those of each path under the hold
margin go to RVT where the cell's setup slack is at least 60 ps. ASAP7's
three threshold voltages share each cell's outline and pins, and the LEF
macros differ only in the implant layers, so a swap keeps the wires and the
extracted parasitics. Clock-tree cells, clock gates and latches keep their
cells, and the kit's RVT half-adder, XOR and XNOR views, whose arcs at FF
differ from those at SS (STA-1111), are never swapped in. Fill now includes
the SLVT and RVT fill cells, since the detailed placer fills a gap with the
implant of its neighbours and stopped without them:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

Results
=======

The stage's own lines:

.. code-block:: text

   eco: setup swap round 0, 32 endpoints under 40.0 ps, 125 cells swapped, setup 49.5 ps, hold 7.0 ps
   eco: hold swap round 0, 4 endpoints under 8.0 ps, 10 cells swapped, setup -521.8 ps, hold 7.3 ps
   eco: hold swap round 1, 1 endpoints under 8.0 ps, 2 cells swapped, setup -521.8 ps, hold 8.0 ps
   eco: 0 cells added, resized or moved, 0 nets touched, 0 wires removed

The setup figure in the hold rounds is read with the scan controls live, as
the hold repair reads them. The stage ended without routing:

==================  ==========  ==========
Figure              r20 routed  r21 ECO
==================  ==========  ==========
setup WNS (SS)      +17.0 ps    +49.5 ps
hold WNS (FF)       +9.9 ps     +8.0 ps
hold WNS (SS)       +33.9 ps    +24.8 ps
cells swapped       none        125 SLVT, 12 RVT
nets rerouted       none        0
==================  ==========  ==========

Sign-off on the probe's GDS and database:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 19 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  drc          3 of 3 items passed, 1696 s
           note: 18431 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: setup_slack_ns=0.049511 hold_slack_ns=0.008035

The drc count of markers in stock rules is the same as run r20's, so the
mixed implants added none in the windows that the deck ran. The SLVT share
is 125 of the tile's cells, far under the 25% limit.

A first harness of the same swaps, on the tile's final database with a hold
margin of 20 ps, swapped clock-tree buffers as well: the paths that the
timer returns include their clock network, and the clock drivers were
matched by name, which failed on names with a slash. Those buffers made a
scan path's capture clock later and its hold -6.8 ps. The stage now asks
the database whether a cell drives a clock net. With that, 3,728 RVT swaps
cut the hold endpoints under 20 ps from 2,132 to 63, and the worst hold at
FF stayed at +8.5 ps, on scan paths from flops that the setup swaps had made
SLVT.

Not checked
===========

The probe's database is not the tile's signed-off one, and the other checks
of a whole sign-off run were not run on it. The swaps at the top, with
thousands of hold endpoints, have not yet run.
