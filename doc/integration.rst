.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

==================================
portree-mlse integration notes
==================================

1 Block
=======

``portree_mlse`` is one lane's detector and is placed 16 times on the chip.
Each copy is a hard block of 439.776 x 224.640 um (98,791 um2) that routes
signals on M1 to M7 and carries power on M8 and M9. That outline is the one
of run r19. Runs r16 and r18 were 9.072 um narrower, with a narrower west
strip. It holds eight copies of the hardened tile
``mlse_tile``, each 87.48 x 86.94 um (run r15), and three SRAM macros of its
own. The ports, their budgets and their timing are given in the
*portree-mlse interface* description.

2 Views
=======

The hand-off views (GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC of both levels) are built by ``make handoff`` from the routed and
finished databases. Both levels are routed to GDS and have been through
sign-off. The tile of run r17 passes (SIGNOFF PASS). The top of run r16,
built on the tile of run r15, routes with no violations and passes drc, lvs
and IR drop, but its sign-off is open on slack, slew and clock slew, so no
view of the top is released yet. The top of run r19, at the outline given
in section 1, met setup and hold on its global routes and has not yet been
through its ECO, final stage and sign-off.

The tile's layout view and timing models that the top's own flow reads are
written from the tile's final database, one corner per session, with its
propagated clock tree and the parasitics that its final stage extracted.

Each corner has two models. ``NAME_CORNER.lib`` holds the late timing and
``NAME_CORNER_min.lib`` the early timing, which is to be read with
``read_liberty -min``. The writer gives each clock-to-output arc one table,
the late one, but the early analysis of the same path is faster, since it
takes the low end of the capacitance range that the kit gives every input
pin, in the clock tree as on the data path. On the tile of run r17 the late
table overstates the minimum clock-to-output by up to 15.1 ps at SS and
7.5 ps at FF (``scan_out[1]``). The early model holds the same file with
each clock-to-output table moved by the early less the late arrival and
slew, measured at each load of the table. Input constraints and the clock
pin's minimum and maximum clock-tree paths are the same in both models.

The sign-off command reads one model per corner for a macro, the late one,
so its hold figures at the top on tile outputs are optimistic by up to those
amounts. The project's flat timing check, which times both levels from
their netlists and parasitics, covers those paths.

3 Placement on the chip
=======================

The block's pins face its neighbours:

==========  =====================================================
Edge        Ports
==========  =====================================================
west        ``smp_valid``, ``smp_data`` from the equalizer
east        ``dec_*`` to the FEC decoder
south       ``sch_*``, ``cfg_*``, clocks, resets and scan ports
==========  =====================================================

The block may be placed in R0, R180, MX or MY only. A rotation by 90
degrees is not allowed, because the FinFET SRAMs inside cannot be turned.

4 Clocks and resets
===================

``core_clk`` enters at the south centre. The block's tree is planned for at
most 595 ps of insertion at SS with at most 100 ps of skew to every flop and
SRAM, so that the equalizer's and the FEC decoder's port registers can be
balanced against it. In run r16 the latest sink was reached at 520.5 ps
with the derate, and the port registers' mean arrival, which the port
budgets count from, was about 446 ps at SS. The skew (154.1 ps) is still
over its limit.
``fab_clk`` is asynchronous to ``core_clk`` and drives only the
configuration decoder. In scan shift each chain is shifted with its own
clock: ``scan_in[24]`` and ``scan_out[24]`` with ``fab_clk``, the other
scan ports with ``core_clk``.

Both resets are asynchronous, active low, and synchronized inside the block.
Their minimum lengths and the behaviour of each domain's reset alone are in
section 2 of the specification.

5 Power
=======

The top's M8 and M9 mesh is fed at bumps of each rail on a 50 um grid. The
IR budget of 3% per rail is shared as 2% for the top and 1% inside each tile.
Each SRAM is counted at 2.0 mW. The drop was computed with each bump taken
as a 16 um pad over one M9 strap of its rail, with the VSS bumps half a
pitch east of the VDD bumps. The bump positions are those that the top's
power grid stage lists in ``reports/bumps.toml``, which chip integration
must match or analyze again.

6 Test
======

In mode ``shift`` (``scan_mode`` and ``scan_en`` at 1, both clocks at
10 ns) the block has 28 scan chains: ``scan_in[3t+2:3t]`` and
``scan_out[3t+2:3t]`` for tile t, and ``scan_in[27:24]``, ``scan_out[27:24]``
for the top's own flops. Every chain inverts at each stage, since ASAP7's scan
flop has only an inverted output. ``scan_out`` is 0 while ``scan_mode`` is 0.
