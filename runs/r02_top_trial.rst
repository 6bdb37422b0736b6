.. ===========================================================================
.. r02_top_trial.rst: first placement of the top
.. ===========================================================================

================================
r02: first placement, top level
================================

Commit 0860139 (flow) on the RTL of commit c52dd74, ``make top-report``
with the tile's views written from run r01's placed database.

The top synthesized to 25,684 cells, 5,853 of them flops, against the plan's
16,000 (the aligner about 8,100, the estimator about 4,500 and the reorder
about 3,300 ASAP7 cells). The die is 418.6 x 220.3 um from the tile's
actual size, with 10.2 um channels between tile columns and 10.8 um between
the rows.

Timing after placement and repair missed by a few picoseconds:

.. code-block:: text

   [INFO RSZ-0094] Found 163 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup WNS                              -5.9 ps
   setup TNS                             -40.8 ps
   setup endpoints failing                  11

Diagnosis
=========

All eleven failing paths started at the last delay stage of the core reset
synchronizer, ``u_reset_control.u_core_reset_sync.delay_stage[1]``, and ran
through about twelve repeaters across the die to reset-qualified D pins in
the output reorder and the channel memory control, arriving at 858 ps. One
flop drove every synchronous reset and clock-gate enable of the core domain
over 420 um in one cycle.

Fix
===

Each top unit now takes its reset from its own copy of that stage, fed by the
synchronizer's third stage (run r03). The edge counts of the reset are
unchanged.
