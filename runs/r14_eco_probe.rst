.. ===========================================================================
.. r14_eco_probe.rst: ECO rounds on routed databases
.. ===========================================================================

=======================================
r14: ECO rounds on the routed databases
=======================================

Probes by hand, with the stage scripts of commit 2d695e8 and their earlier
drafts, on the routed tile of run r10 and the routed top of run r12. They
decided how the ECO stage gets its parasitics. No database of this run
was taken further.

Cause and fix
=============

An earlier ECO probe on the tile had left the router with 826,008
violations after its first iteration and broken nets. Two detailed-routing
runs on the routed tile of run r10, with nothing changed and one iteration
each (three threads), found the cause:

==========================================  ==================================
Session                                     Router at 30% of iteration 0
==========================================  ==================================
database read, routed again                 75 violations
database read, extracted, routed again      361,031 violations
==========================================  ==================================

Extraction in the session rewrites the router's wires in the database (it
drops the router's patches, as the finish stage already allows for), so the
router then sees a broken layout everywhere. The ECO stage therefore
extracts in a session of its own (``extract.tcl``) and reads the SPEF. Nets
named like instances are renamed in both sessions alike, since a SPEF
reader takes such a net's inner nodes for pins of the instance.

Two more faults came out of the top probe. One draft of the stage stopped
at the incremental global route's end (STA-0564, positional arguments),
which the committed stage does not; the cause was not found. Sizing clock
buffers in the ECO session, before the repair, stopped ``repair_design``
with EST-0104 (inconsistent parasitics state), with ``swapMaster`` and with
``replace_cell`` alike. The clock
buffers are now sized at global routing, where the repair already works on
global-route parasitics, and the ECO stage keeps to ``repair_design``,
setup and hold repair.

Results
=======

The top probe on run r12's routed database (five threads), repair only:

.. code-block:: text

   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 29 nets.
   [INFO RSZ-0094] Found 147 endpoints with setup violations.
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 75 cells added, resized or moved, 191 nets touched, 141 wires removed

An earlier draft, whose SPEF lacked the trunk nets' values because of the
net names, reached setup WNS -34.5 ps before repair and +11.4 ps after it
(19 cells resized, 7 buffers), matching sign-off's -35.3 ps before.

The probe's detailed routing of the changed nets (the draft without the
retry on DRT-1231, five threads beside other runs) took 61 minutes for its
first iteration, which ended with 2,257 violations, and had brought them
to 1,581 at half of the second iteration after another 30 minutes, when it
was stopped to free the cores for the top of run r16:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2257.
   [INFO DRT-0267] cpu time = 04:40:18, elapsed time = 01:01:30, memory = 18432.12 (MB)
       Completing 50% with 1581 violations.

The tile's ECO stage of run r15 then showed one kind of marker that such a
session cannot remove: it kept 143 spacing markers between the tree's rule-spaced clock
nets and the rails through all 64 iterations, on wires that the repair
had not touched, and the sign-off routing check, run afresh on the
result, passed. The ECO stage now stops its routing after ten iterations
and leaves the judgement to the sign-off check.

Not checked
===========

The top probe's routing was stopped, so neither its final marker count
nor its slack after the ECO was read. Whether the 2,257 markers of its
first iteration are of the same kind as the tile's 143 was not checked
marker by marker.
