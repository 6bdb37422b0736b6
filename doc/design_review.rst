.. ===========================================================================
.. design_review.rst: findings of the plan reviews and their cover
.. ===========================================================================

=====================
Design review record
=====================

1 Scope
=======

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and who worked concrete cases through
it. Every finding below was shown with a failing case, and the plan was
fixed before the RTL was written. The last column names the test, assertion
or run that covers the case in this repository, and is kept current as those
land.

2 First review
==============

The first review looked at full-rate operation, limits and mode changes, and
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 9 40 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Cover
   * - 1
     - serious
     - Throughput counted from a burst's first window reads about 22,500
       symbols per kcycle for a correct design, because window 0's words
       leave without waiting for a predecessor.
     - The figure counts windows 32 to 287 of a burst of at least 300
       windows (specification, section 11).
     - bench run ``test=workload``, figure ``decoded_symbols_per_kcycle``
   * - 2
     - serious
     - Three back-to-back shortest bursts share bank 0 between bursts k and
       k+2, and burst k+2's first window could copy the bank in the cycle
       that reloads it.
     - A start waits for the cycle after its burst's ``lv_valid``. The
       aligner asserts that the bank holds the window's own burst's levels,
       and the tile that no copy meets a reload.
     - bench run ``test=back_to_back`` at every ``sch_lane``, with both
       assertions
   * - 3
     - serious
     - Gated flops of an idle engine miss the synchronous reset, so
       ``rs_valid`` and ``dec_valid`` stay unknown.
     - Every clock gate's enable is forced on during its domain's reset.
     - four-state reset simulation; bench resets from a random start
   * - 4
     - serious
     - A fabric reset during a row crossing clears the holding registers
       while the core samples them, and an all-zero row is written to
       address 0.
     - Holding registers have no reset and are loaded only while the
       crossing is idle; the core keeps its acknowledge high until the write
       is done.
     - bench run ``test=crossing_reset``
   * - 5
     - serious
     - ``payload_windows`` written mid-burst, or a fabric reset mid-burst,
       changes the live count, and the burst's end is never found.
     - Live configuration sits in the core domain, reset only by
       ``core_rst_n``, and the count is latched at the marker.
     - bench run ``test=payload_change``
   * - 6
     - serious
     - After an idle gap of 60 cycles, an engine started on its first word
       prefetches a word of window w-64.
     - A window starts only after its 16th word is written.
     - bench run ``test=gaps``
   * - 7
     - serious
     - A first window delayed for its levels lets its engine's next window
       arrive while the engine is busy.
     - The aligner holds a start until the engine's 168-cycle occupancy has
       passed, and asserts that no start reaches a busy engine.
     - bench run ``test=long_bursts`` and the workload, with the assertion
   * - 8
     - serious
     - The best state read from registered metrics meets the survivor of the
       step before, and the wrong path is read out.
     - The best-state index is registered once to meet the survivor of its
       own step (specification, section 6.1).
     - bench run ``test=noisy`` against the model, bit for bit, with every
       engine decoding random-sample windows
   * - 9
     - serious
     - Clock budgets without OCV exceed the 595 ps insertion cap.
     - At most 240 ps inside a tile, 300 ps to a tile's clock pin, nominal
       total under 566 ps.
     - flat clock script at SS with 5% derate: insertion 520.5 ps met,
       skew 154.1 ps against 100 ps still open (run r16); every top clock
       group balanced to one target on global routes gives about 95 ps
       there (probe x6, run r22), not yet routed
   * - 10
     - minor
     - Counting preamble position 0 adds a ninth, biased term to one
       pattern's sum and can overflow it.
     - Sums count positions 1 to 128 only.
     - bench run ``test=preamble_zero`` against the model
   * - 11
     - minor
     - The registers the plan names exceed the first tile estimate, so the
       tile, the die and two chains grow.
     - Tile about 77 um square, three chains per tile, 28 top chains, all
       resized from the first synthesis.
     - first tile synthesis counts in the runs table; the floorplan check
   * - 12
     - minor
     - Three staging slots supply exactly the 30 samples per cycle that
       overlapping windows need; a window on a late lane drops samples.
     - The aligner stages four windows and asserts that no staged sample is
       overwritten before it reaches its tile.
     - bench run ``test=lanes`` at every ``sch_lane``, with the assertion

3 Second review
===============

The second review worked cases through the plan's reset, framing and
floorplan sections.

.. list-table::
   :header-rows: 1
   :widths: 4 9 40 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Cover
   * - 1
     - serious
     - The asynchronous assertion of a reset reaches some flops of a
       channel memory write before the clock edge and others after it, so
       a source's levels are written to the wrong row.
     - Each reset synchronizer is followed by two plain flops, and only the
       last drives synchronous resets and gate enables, so assertion also
       happens at an edge (specification, section 2.1).
     - bench resets in every phase; the edge counts of section 2.1 are
       checked by the bench's first-access test
   * - 2
     - serious
     - The preamble sequence was not defined, so the estimator and the
       transmitters can disagree on the patterns.
     - The specification states the sequence D and its starting point
       (section 3.2).
     - model unit tests of the pattern mapping; bench runs against the
       model
   * - 3
     - serious
     - The channel memory fitted the south strip only when rotated by 90
       degrees, which a FinFET SRAM does not allow.
     - The memory stands upright at the south end of the east strip, with
       the reorder buffers above it; the path to the estimator is
       registered, and macros take only R0, R180, MX or MY.
     - top floorplan run r05 (every macro in R0); the orientation rule of
       the floorplan check, which CI runs on the tile
