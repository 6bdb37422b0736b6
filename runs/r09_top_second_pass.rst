.. ===========================================================================
.. r09_top_second_pass.rst: top with its clock built in groups, to GDS
.. ===========================================================================

===================================================
r09: top with its clock built in groups, to GDS
===================================================

``make top-gds THREADS=8 TILE_DB_TARGET=`` at commit 324f9ac with the final
stage of commit 5b0ec16, on the views of the routed tile of run r06 (one
session per corner), followed by ``signoff run signoff/portree_mlse.toml
-j 12 --record`` and the project's own checks. The tile stages were held
back from make (``-o tile-final -o tile-gds``), so that the tile of run r06
served unchanged.

Cause and fix
=============

Run r07 put the whole top on one tree from the builder. The top's own flops
lie in a ring of strips round the tiles, and the builder's H-tree from the
die centre crossed the tiles to reach them, so that arrivals spread over
190 ps even with the tiles and SRAMs taken off the net (a probe on the
placed database: 354 to 541 ps, the aligner's west flops last).

The clock stage of the top (``top_clock_tree.tcl``) now splits the clock
port's sinks into groups, each behind a root buffer of its own. The eight
tile pins get an H-tree of placed buffers in the channels. The west, south
and east strips, the few flops in the channels and the clock gates each get
their own net, which the builder grows into a tree, with the gated trees
below the gates. Delay buffers are then placed ahead of each group's root
until its mean late arrival is within half a buffer of the latest group's,
where a tile pin counts with the middle of the tile's internal latency
(152.2 to 235.7 ps in its slow view, middle 193.9 ps). A first probe put the
flops of the channels into the south group, whose tree then climbed to the
north row's channel and spread that group over 150 ps. They have a group of
their own now.

The clock-tree stage's lines, late arrivals at SS with placement
parasitics:

.. code-block:: text

   clock groups before balance
     tiles      8 sinks, late arrival  441.7 to  445.1 ps, mean  443.4 ps
     gates   3024 sinks, late arrival  351.6 to  378.4 ps, mean  358.5 ps
     west     211 sinks, late arrival  348.7 to  374.2 ps, mean  355.0 ps
     south   1786 sinks, late arrival  272.3 to  336.6 ps, mean  293.6 ps
     east     687 sinks, late arrival  377.5 to  434.5 ps, mean  387.9 ps
     middle    12 sinks, late arrival  268.0 to  288.1 ps, mean  279.4 ps
   clock delay buffers: 30
   clock groups after balance
     tiles      8 sinks, late arrival  441.1 to  444.5 ps, mean  442.8 ps
     gates   3024 sinks, late arrival  445.1 to  471.9 ps, mean  452.0 ps
     west     211 sinks, late arrival  438.9 to  464.4 ps, mean  445.2 ps
     south   1786 sinks, late arrival  424.6 to  488.8 ps, mean  445.8 ps
     east     687 sinks, late arrival  429.8 to  486.8 ps, mean  440.2 ps
     middle    12 sinks, late arrival  438.7 to  458.8 ps, mean  450.0 ps

The tile pins themselves arrive at about 229 ps, against 346 to 380 ps in
run r07. The gates' group counts the flops behind them.

Hold repair after the tree inserted 5,573 buffers and reached its margin
(run r07: 7,480 and the buffer limit). Of the 5,810 hold buffers in the
globally routed database, 2,903 drive a scan input, 2,010 drive another hold
buffer, 266 drive SRAM pins (whose views ask 50 ps of hold) and the rest
drive functional inputs.

Routing and final database
==========================

Global routing ended without overflow in 574 s (run r07: 1,957 s). Detailed
routing on eight threads took 2 hours 11 minutes and nine iterations:

.. code-block:: text

   violations by iteration: 17,176  3,565  2,818  129  2  2  1  1  0

The table compares the stages. Slacks are the flow's own, in the functional
mode, with placement parasitics after the tree, global-route estimates after
global routing and extracted parasitics in the final database.

==================  ============  ============  ============  ===========
Figure              clock tree    global rt.    final         run r07
                                                              (global rt.)
==================  ============  ============  ============  ===========
setup WNS, SS       -5.4 ps       -23.3 ps      -54.4 ps      -171.9 ps
setup TNS, SS       -7.1 ps       -68.6 ps      -4,493 ps     -18,044 ps
hold WNS, FF        +9.7 ps       +4.8 ps       -14.8 ps      +4.4 ps
instances           42,775        43,161        43,161        47,189
==================  ============  ============  ============  ===========

Setup read 31 ps worse on the extracted wires than on the global-route
estimate. The worst path runs from the aligner's sample register in the
west strip to the estimator's partial sums in the south strip, through an
INVx1 that drives 17.7 fF at 239 ps of slew and an OAI21x1 that drives
22.7 fF at 293 ps, both left weak by the repair at global routing.

An ECO round on this routed database (repair on the extracted wires, then
incremental routing of the 1,456 nets whose pins changed) was tried outside
the flow. Its router reported 437,434 violations at a fifth of its first
iteration, and the round was stopped. Its cause is not found yet, and the
flow has no ECO stage.

Sign-off
========

``signoff run signoff/portree_mlse.toml -j 8 --record`` on the final
database, every check, both modes and the SS, TT and FF corners, in 62
minutes (most of it in drc). The pending rows of its misses were written
after the run, so its verdict reads FAIL. The tool's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  crossings    8 of 8 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 234 s
   FAIL  electrical   1 of 13 items passed, 235 s
   FAIL  slack        32 of 42 items passed, 238 s
   PASS  corners      11 of 11 items passed, 238 s
   PASS  bench        16 of 16 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  macros       15 of 15 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 618 s
   FAIL  clocks       13 of 16 items passed, 619 s
   PASS  exceptions   3 of 3 items passed, 619 s
   PASS  sdc          21 of 21 items passed, 619 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  routing      6 of 6 items passed, 1092 s
   FAIL  ir           0 of 2 items passed, 1143 s
   PASS  lvs          7 of 7 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1360 s
   FAIL  rtl          5 of 6 items passed, 1440 s
   PASS  drc          3 of 3 items passed, 3689 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL portree_mlse (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; open: level

The misses, each now a pending row with its figure:

.. code-block:: text

   fail setup/func/SS: -0.054395 ns (at least 0), u_input_aligner.sample_data[17]_reg/QN
        to u_preamble_estimator.partial[7][5]_reg/D; 281 of 13695 endpoints miss
   fail hold/func/FF: -0.014761 ns (at least 0); 16 of 13664 endpoints miss
   fail hold/shift/SS: -0.32009 ns (at least 0), scan_in[25] to ...block_data[98]_reg/SI
   fail output_hold/shift/SS: -0.048202 ns, ...word_count[0]_reg/QN to scan_out[24]
   fail slew/func/SS: 267 pins over; worst u_reset_control.u_fab_reset_sync.sync_stage[1]_reg/SETN
        0.5656 ns (at most 0.32)
   fail slew/func/TT: 115.36 ps (at most 60), u_channel_memory.read_levels[15]_reg/CLK;
        142 of 5865 pins over
   fail port_skew/func/SS/core_clk: 0.046906 ns (at most 0.04515); 6 of 234 port registers over
   fail drop/VDD: 6.2003 % (at most 2), 43.4 mV at u_output_reorder.u_reorder_0.u_regfile
   fail registers: 17 of 5888 registers' next states differ from the RTL:
        u_preamble_estimator.pattern_sum[1][0] ...

The levels check is open because the tile's own run on the same GDS (the
tile of run r06, run again for this purpose) reads OPEN on its clock slew.
Figures recorded in ``runs/signoff.csv``: power 203.8 mW with each SRAM at
2.0 mW, wire length 550.8 mm, 27,569 timed endpoints.

The register check pairs the final netlist's ``pattern_sum[0][9]`` to
``[0][17]`` with nothing, and finds the RTL's ``pattern_sum[1][0]`` to
``[1][8]`` different, which looks like a mismatch of flattened names of the
9-bit sums. It is not proved either way; equivalence and the 24 gate-level
runs pass.

The project's own checks
========================

``make check-flat-timing check-clock-flat check-layout check-scan-shift`` on
the routed netlists and SPEF of this top and of the tile of run r06.

============================  ===========  ===========  ===========  ===========
Flat timing, worst slack      SS func      SS shift     FF func      FF shift
============================  ===========  ===========  ===========  ===========
setup                         -54.4 ps     +438.6 ps    +295.2 ps    +617.2 ps
hold                          -11.8 ps     -313.1 ps    -14.8 ps     -190.0 ps
add-compare-select loop       +52.1 ps
============================  ===========  ===========  ===========  ===========

The shift-mode hold misses come from the constraints, not from the layout.
The SDC gives every scan input an input delay against both clocks' mean
arrivals, so a core chain's first flop is checked against data launched at
the fabric clock's mean arrival (129.8 ps), 340 ps before its own clock:

.. code-block:: text

   Startpoint: scan_in[26] (input port clocked by fab_clk)
   Endpoint: u_input_aligner.marker_lane[0]_reg
                        129.8  129.8   clock network delay (propagated)
                        472.6  472.6   clock network delay (propagated)
                       -313.1   slack (VIOLATED)

The tester shifts each chain with the clock of its flops, so each scan port
belongs to its chain's clock alone. The constraints now say so. With them,
``signoff run --only slack,clocks`` on the same database reads hold -50.7 ps
at SS in shift on 8 endpoints (scan inputs into the aligner's first flops,
which no hold repair has seen yet) and no output hold miss. No layout has
been built with them yet.

The flat clock check:

.. code-block:: text

   tile srams            16     413.2     469.6     529.7
   top flops           5715     356.8     407.2     509.6
   top srams              5     396.1     451.8     474.5
   u_tile_0 flops      3878     389.8     447.8     506.5
   u_tile_6 flops      3878     339.4     392.0     450.6
   ok    core_clk insertion         529.7 ps, limit 595
   FAIL  core_clk skew              190.3 ps, limit 100
         core_clk late spread       137.7 ps
   ok    u_tile_0 clock pin         256.4 ps, limit 300 (2 cells)
   ok    u_tile_6 clock pin         211.5 ps, limit 300 (2 cells)

The insertion meets the cap and every tile pin its 300 ps. The skew does
not: the tile of run r06 spreads 78 ps inside itself, the routed tile trunk
reaches the eight pins 45 ps apart (the south-west pair last), and the
south strip's tree spreads 64 ps.

The scan shift simulation passed through all 28 chains of the routed top
with the routed tile (146, 1,902, 1,902 and 1,903 top flops; 1,292 and
1,293 per tile chain). The layout check passed the SLVT share, the channels
(10.152 and 10.800 um) and the slices, and failed the utilization of the
tile of run r06 (62.3%), which run r10 brings to 57.8%.

.. image:: images/r09_portree_mlse_routed.png
   :width: 700

Next pass
=========

Every top figure above rests on the tile of run r06. The next pass builds
the top on the tile of run r10 with the per-chain scan constraints, gives
the top's SRAMs a clock buffer of their own like the tile's, balances the
tile trunk's pairs, and repairs the weak drivers before detailed routing.

