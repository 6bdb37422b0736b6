.. ===========================================================================
.. r04_top_copies_lost.rst: top placement with the keep patterns unmatched
.. ===========================================================================

================================================
r04: top placement, reset copies lost (failed)
================================================

Working tree after commit e975511, ``make top-report THREADS=8``. The reset
copies became separate registers in a generate loop, and synthesis was told
to keep them by the patterns ``*g_copy*`` and ``*g_tile_reset*``.

.. code-block:: text

   setup WNS                            -274.2 ps
   setup WNS, core_clk                  -274.2 ps
   u_output_reorder.grant_phase[0]_reg/D        -274.2 (VIOLATED)
   u_preamble_estimator.memory_write_reg/D      -199.1 (VIOLATED)
   u_config_unit.u_config_crossing.core_running_reg/D  -174.0 (VIOLATED)

Diagnosis
=========

The netlist held one copy, ``g_copy[3].stage_reg``. A bare pattern in a
Yosys selection names modules, not cells, so no flop was kept and all copies
merged again; the failing endpoints are reset-qualified registers of every
top unit, reached from that one flop.

Fix
===

The patterns take the ``n:`` prefix (run r05). With the copies kept, the
configuration crossing's ``core_running`` register, whose input equals a tile
reset flop's, merged into that flop and lost the name that the constraints
and the crossing list use, so it is kept by name too.
