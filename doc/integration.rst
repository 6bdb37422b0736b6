.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

==================================
portree-mlse integration notes
==================================

1 Block
=======

``portree_mlse`` is the detector of one receive lane and is placed 16 times
on the chip. It is a hard block that contains eight instances of the
hardened tile ``mlse_tile`` and three SRAM macros. Its function
and ports are given in the *portree-mlse detector* specification and the
*portree-mlse interface* description.

The figures in these notes come from run r19, the routed top of
439.776 x 224.640 um (98,791 um2), and from the tile of run r20, whose die is
87.48 x 86.94 um (7,605.5 um2), where a section names no other run. The top
of run r19 was built on the views of the tile of run r17. Its sign-off and
the project's checks read the tile's final files of run r20, whose netlist
and DEF are the same files as those of runs r17 and r24. The clock, power,
views and sign-off figures of run r24, whose top has the same floorplan,
are given beside them in sections 3, 6, 8 and 11.

The eight tiles stand in two rows of four, all in R0, and the SRAMs
stand upright in the east strip. The table gives the lower left corner of
each macro in run r19, in um from the die's south-west corner.

===========================================  =====================  ==============================  ===========
Instance                                     Macro                  Lower left corner (um)          Orientation
===========================================  =====================  ==============================  ===========
``u_tile_0`` to ``u_tile_3`` (south row)     ``mlse_tile``          x = 34.128, 131.760, 229.392,   R0
                                                                    327.024 and y = 30.240
``u_tile_4`` to ``u_tile_7`` (north row)     ``mlse_tile``          the same x and y = 127.440      R0
``u_channel_memory.u_sram``                  ``fakeram_256x128``    420.768, 2.160                  R0
``u_output_reorder/u_reorder_0.u_regfile``   ``fakeregfile_64x64``  429.408, 88.560                 R0
``u_output_reorder/u_reorder_1.u_regfile``   ``fakeregfile_64x64``  429.408, 157.680                R0
===========================================  =====================  ==============================  ===========

The table gives the metal layers of each level.

================  =============================  ==============================  ===========
Level             Signals                        Power grid                      Supply pins
================  =============================  ==============================  ===========
``portree_mlse``  M1 to M7, routed on M2 to M7   M1 and M2 rails, M5 to M9       M9 straps
                                                 straps
``mlse_tile``     M1 to M5                       M1 and M2 rails, M5 straps      M5 straps
================  =============================  ==============================  ===========

Top-level signals cross the tiles on M6 and M7. M8 and M9 carry the top's
power mesh only.

The block may be placed in R0, R180, MX or MY. A rotation by 90 degrees is
not allowed, because the FinFET SRAMs inside cannot be turned. The edges
and positions in these notes are those of R0, and the pins and bumps move
with a mirrored or turned placement.

2 Pins
======

The signal pins stand in groups on the edges that face the block's
neighbours. Each group lies within a span of its edge, given as a fraction
of the edge from its west or south end. Pins on the west and east edges are
on M4, and pins on the south edge on M5. The table gives each group with the
positions of its pin centres in run r19.

=====  ============================================  ============  =====  ========================
Edge   Ports                                         Span          Layer  Run r19 (um)
=====  ============================================  ============  =====  ========================
west   ``smp_valid``, ``smp_data``                   0.06 to 0.54  M4     y = 105.420 to 119.244
east   ``dec_valid``, ``dec_first``, ``dec_last``,   0.58 to 0.68  M4     y = 130.380 to 137.484
       ``dec_source``, ``dec_data``
south  ``sch_slot``, ``sch_lane``, ``sch_source``    0.04 to 0.24  M5     x = 104.268 to 105.516
south  ``scan_en``, ``scan_mode``, ``scan_in``,      0.26 to 0.46  M5     x = 114.348 to 202.284
       ``scan_out``
south  ``core_clk``                                  0.50          M5     x = 219.900
south  ``core_rst_n``, ``fab_rst_n``, ``fab_clk``    0.48 to 0.54  M5     x = 219.756 to 219.948
south  ``cfg_valid``, ``cfg_data``, ``cfg_ready``    0.56 to 0.76  M5     x = 246.348 to 249.516
=====  ============================================  ============  =====  ========================

``core_clk`` is fixed at the centre of the south edge, in the channel
between the second and third tile columns. In run r19 the pin placer put
``fab_clk`` on the next M5 track east of it (219.948 um) and the resets at
219.756 and 219.852 um. The floorplan now keeps 0.5 um clear on each side of
the clock pin (commit 501567d). A floorplan at that commit puts ``fab_clk``
at 220.416 um and the resets at 219.264 and 219.360 um, and no routed run
has used these positions yet.

The supply pins are the M9 straps of the power mesh (section 6).

3 Clocks
========

``core_clk`` drives a hand-built trunk to the eight tile clock pins and one
tree for each group of the top's flops and SRAMs, which delay buffers
balance against the tiles' internal latency. The plan and its limits are
given in section 13 of the *portree-mlse detector* specification.
``fab_clk`` is asynchronous to ``core_clk`` and drives only the
configuration decoder.

The sign-off command measures the mean clock arrival at the block's own
registers, which the port budgets count from (section 4), and the port
skew, which is the largest distance of the arrival at a port register from
that mean. The project's flat clock check (``make check-clock-flat``) times each
clock from its port through the tiles' netlists and parasitics at SS with
the 5% derate. The table gives both for runs r24 (after its second ECO
pass) and r25 (after its ECO stage).

==============================  ==========  =========================  =========================  ======
Figure                          Limit       Run r24                    Run r25                    r25
==============================  ==========  =========================  =========================  ======
``core_clk`` mean arrival       none        447.2 ps SS, 343.0 ps TT,  452.3 ps SS, 347.6 ps TT,
                                            282.8 ps FF                286.9 ps FF
``fab_clk`` mean arrival        none        112.6 ps SS, 85.7 ps TT,   110.9 ps SS, 84.6 ps TT,
                                            70.7 ps FF                 69.9 ps FF
``core_clk`` port skew          45.15 ps    7.2 ps SS, 6.7 ps TT,      12.7 ps SS, 10.2 ps TT,    pass
                                            7.5 ps FF                  9.1 ps FF
``fab_clk`` port skew           125 ps      4.2 ps SS                  3.4 ps SS                  pass
Clock slew at TT                60 ps       45.6 ps                    42.3 ps                    pass
``core_clk`` insertion, flat    595 ps      505.1 ps                   506.5 ps                   pass
``core_clk`` skew, flat         100 ps      117.1 ps                   108.5 ps                   fail
``core_clk`` at a tile pin      300 ps      251.4 to 262.6 ps          262.3 to 275.9 ps          pass
``fab_clk`` insertion, flat     595 ps      127.6 ps                   125.5 ps                   pass
``fab_clk`` skew, flat          100 ps      26.7 ps                    26.0 ps                    pass
==============================  ==========  =========================  =========================  ======

The port skew limits are those of mode ``func``. In mode ``shift`` the limit
is 500 ps, which both clocks meet.

In run r19 the port skew of ``core_clk`` was over its limit, with the
reorder's output registers 68.3 ps early at SS, because that run balanced
only its tile pairs and clock gates on the global routes. The global-route
stage now balances every clock group to one target, and the ECO stage
balances them again on the extracted wires against the tile's latency
measured under its own constraints, so the port registers of run r24 lie
within 7.5 ps of their mean in run r24 and 12.7 ps in run r25.

The flat skew is still over its limit. In run r25 it runs from the top
SRAMs' latest late arrival (506.5 ps) to tile 6's earliest early arrival
(398.0 ps). About 47 ps of it is the 5% derate on a 450 ps path, and 48.2
ps lies between the groups' late arrivals. The clock stage overshoots its
target on the shortest trees (in run r24 the configuration decoder's group
was delayed from 223.6 to 505.5 ps against a target near 477 ps), and the
later balances can only add delay. Run r19 read 170.4 ps. An integrator who
times the block flat should count on 108.5 ps of skew between its earliest
and latest registers.

4 Port budgets
==============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. The SDC sets each port delay against the mean clock arrival of the
block's registers on the port's clock, leaving out the tiles, the SRAMs
and the clock gates. It does so with ``at_mean_arrival``, which names the
clock and, as ``-reference_pin``, the clock pin of the register whose
arrival lies nearest that mean at every corner. Before the clock tree is
built the delays count from the clock edge at the port. In the sign-off of
run r19 the reference pins were
``u_input_aligner/g_slot[3].u_staging_slot.g_block[0].block_data[76]_reg/CLK``
for ``core_clk`` and
``u_config_unit.u_config_decoder.hold_data[81]_reg/CLK`` for ``fab_clk``.

An input delay is the time after that mean arrival at which the data
reaches the port, and an output delay is the time that the receiver needs
from the port to its capturing edge. The minimum delays are 0. The table
gives the maximum delays of each mode.

=================  ==================================  ========  ======  =====================  ==================
Group              Ports                               Clock     Kind    Mode ``func``          Mode ``shift``
=================  ==================================  ========  ======  =====================  ==================
Samples            ``smp_valid``, ``smp_data``         core_clk  input   360 ps                 3.0 ns
Scheduler          ``sch_slot``, ``sch_lane``,         core_clk  input   450 ps                 3.0 ns
                   ``sch_source``
Decoded symbols    ``dec_valid``, ``dec_first``,       core_clk  output  360 ps                 3.0 ns
                   ``dec_last``, ``dec_source``,
                   ``dec_data``
Configuration      ``cfg_valid``, ``cfg_data``         fab_clk   input   1.25 ns                3.0 ns
Configuration      ``cfg_ready``                       fab_clk   output  1.25 ns                3.0 ns
Scan controls      ``scan_en``, ``scan_mode``          both      input   held at 0              3.0 ns against
                                                                                                each clock
Scan inputs        ``scan_in`` except ``scan_in[24]``  core_clk  input   903 ps from the port,  3.0 ns
                                                                         no hold check
Scan input 24      ``scan_in[24]``                     fab_clk   input   903 ps from the port,  3.0 ns
                                                                         no hold check
Scan outputs       ``scan_out`` except                 core_clk  output  0 in ``func``          3.0 ns
                   ``scan_out[24]``
Scan output 24     ``scan_out[24]``                    fab_clk   output  0 in ``func``          3.0 ns
Resets             ``core_rst_n``, ``fab_rst_n``       own       input   903 ps from the port,  as in ``func``
                                                                         no hold check
=================  ==================================  ========  ======  =====================  ==================

In mode ``func`` the scan inputs are bounded like asynchronous inputs,
because the chains are idle, and ``scan_en`` and ``scan_mode`` must be held
at 0. The words of the configuration port cross to ``core_clk`` inside the
block through a handshake (specification, section 9.3).

5 Resets
========

Both resets are asynchronous and active low. Each pin reaches only the
asynchronous flops of the synchronizer of its domain, which releases the
domain through two flops on the domain's clock and two delay flops
(specification, section 2.1). The SDC bounds the wire from each pin to those
flops to one core cycle (903 ps, with clock latency ignored) and does not
check removal.
In run r19 the recovery check from ``core_rst_n`` passed with 407.0 ps of
slack at SS.

The shortest reset pulses are given in section 2.2 of the *portree-mlse
detector* specification, Minimum reset lengths. ``core_rst_n`` must be low
for at least 7.5 ns and ``fab_rst_n`` for at least 10.84 ns, and the resets
may be asserted alone or together, in any phase of either clock. What a
reset of one domain does alone is given in section 2.3, Reset of one domain
alone. In mode ``shift`` both resets are held inactive and ``scan_mode``
bypasses the synchronizer outputs.

6 Power
=======

The grid of the top runs from the cell rails to an M8 and M9 mesh, whose M9
straps are its supply pins. The M5 straps of the tiles are their supply
pins, and the M6 straps of the top land on them. The table gives the straps
of each layer, with one strap of each rail per pitch.

======  ========================  ========  ========  ====================================
Layer   Use                       Width     Pitch     Placement
======  ========================  ========  ========  ====================================
M1, M2  rails                     0.018 um  0.54 um   on the cell rows
M5      straps                    0.12 um   2.976 um  in the strips and channels, as in
                                                      the tiles
M5      straps                    0.312 um  0.96 um   over the SRAMs' M4 rails
M6      straps                    0.288 um  5.4 um    over the whole core
M7      straps                    0.544 um  10.8 um   over the whole core
M8      mesh                      1.6 um    5 um      over the whole core
M9      mesh and supply pins      1.6 um    5 um      over the whole core
======  ========================  ========  ========  ====================================

Each rail is fed at bumps on a 50 um grid. Each bump is a 16 um pad over
one M9 strap of its rail, at a crossing with an M8 strap of that rail. The
power grid stage lists each bump as a row of power sources, one every 2 um
along the strap under its pad, in ``reports/bumps.toml``, and
``make top-power-sources`` copies that list into the top's sign-off
configuration. The VSS bumps are set half a bump pitch east of the VDD bumps
on VSS straps, which puts their centres 23 um east and
3 um north of the VDD bumps. The table gives the bump centres of run r19 in
um from the die's south-west corner.

=====  =====  ============================  ============================  ============================
Rail   Bumps  Columns                       Rows                          From the W, E, S and N edges
=====  =====  ============================  ============================  ============================
VDD    45     x = 5.58 + 50k, k = 0 to 8    y = 10.58 + 50j, j = 0 to 4   5.6, 34.2, 10.6, 14.1 um
VSS    45     x = 28.58 + 50k, k = 0 to 8   y = 13.58 + 50j, j = 0 to 4   28.6, 11.2, 13.6, 11.1 um
=====  =====  ============================  ============================  ============================

Chip integration must place its bumps at these positions or analyze the drop
again.

The static IR budget is 3% of each rail, shared as 2% for the top and 1%
inside each tile, because the drops add. Each SRAM is counted at 2.0 mW and
each tile at 20.63 mW, the figure of the tile's sign-off. The drop is
computed on a 0.7 V supply with ideal sources at the 405 points of each
rail, from the power of the workload test at TT (203.5 mW for the top of run
r19). The table gives the measured drops.

=====  =====  =====  ===============  =====  ==========================================  ======
Level  Run    Rail   Drop             Limit  Worst point                                 Result
=====  =====  =====  ===============  =====  ==========================================  ======
top    r19    VDD    3.47% (24.3 mV)  2%     ``u_output_reorder/u_reorder_1.u_regfile``  fail
                                             (433.588, 171.6)
top    r19    VSS    1.65% (11.6 mV)  2%     ``u_output_reorder/u_reorder_0.u_regfile``  pass
                                             (433.588, 102.48)
top    r24    VDD    1.93% (13.5 mV)  2%     ``u_output_reorder/u_reorder_1.u_regfile``  pass
                                             (433.588, 171.6)
top    r24    VSS    1.36% (9.5 mV)   2%     ``u_tile_5`` (175.464, 170.91)              pass
tile   r20    VDD    0.23% (1.62 mV)  1%     ``clock_sram_27864`` (10.584, 58.59)        pass
tile   r20    VSS    0.22% (1.52 mV)  1%     ``clock_sram_27864`` (10.584, 58.32)        pass
=====  =====  =====  ===============  =====  ==========================================  ======

The VDD drop of run r19 is over the top's share at the east register
files, while the cells beside them drop 11.2 mV. No VDD M7 strap crossed
the register files in that run (the nearest stood 0.8 um west of them), so
their supply ran along the M6 straps to it. The VSS rail, with M7 straps
on both sides of them (2.0 um west and 0.4 um east), dropped 11.3 and
11.6 mV there. The power grid now shifts the M7 straps so that a VDD and
VSS pair stands over the register files' centre line. On the routed
database of run r23, before its ECO stage, the drop is 1.77% on VDD
(12.4 mV at the register files) and 1.28% on VSS, with the bumps unchanged,
and on run r24 after its ECO stage 1.93% and 1.36%. The VDD drop leaves
0.07% of the top's 2% share, so a heavier SRAM current than the 2.0 mW
that the specification counts would break it first at the east register
files.

7 Test
======

The block is tested by scan in mode ``shift``. In that mode ``scan_mode``
and ``scan_en`` are 1 and both clocks run at 10 ns, in phase. ``scan_mode``
bypasses the reset synchronizer outputs, so every flop shifts, and
``scan_en`` opens the clock gates through their test enables. All functional
flops are scan flops except the reset synchronizers and their delay stages.
Each ``scan_out`` ends in an AND with ``scan_mode`` and is 0 in mode
``func``.

Each of the 28 chains holds the flops of one clock and is shifted with it.
The table gives the chains with their lengths in the chain lists written at
placement (tile of run r20, top of run r19).

=========================  ============================================  ========  =================================
Chains                     Ports                                         Clock     Flops
=========================  ============================================  ========  =================================
three in tile t (0 to 7)   ``scan_in[3t+2:3t]``, ``scan_out[3t+2:3t]``   core_clk  1,292, 1,293 and 1,293
24, the fabric domain      ``scan_in[24]``, ``scan_out[24]``             fab_clk   146
25 to 27, other top flops  ``scan_in[27:25]``, ``scan_out[27:25]``       core_clk  1,900, 1,900 and 1,901
=========================  ============================================  ========  =================================

Each stage inverts, because the ASAP7 scan flop has only an inverted output.
A chain with an odd number of flops therefore inverts from ``scan_in`` to
``scan_out``, and a chain with an even number does not. The scan shift check
(``make check-scan-shift``) simulates the routed netlists of both levels
and fails unless the measured length of each chain equals its listed length
and its inversion matches that length. It passed on all 28 chains of run r19,
as the run record gives it. Its output for run r19 was not found in the
build, and the measured lengths of that run were not read.

8 Views
=======

``make handoff`` builds the views of both levels from their final databases
and collects them. The table gives them for a level named ``NAME``.

============  ===================================================  ==========================================
View          Files                                                Content
============  ===================================================  ==========================================
Layout        ``NAME.gds``                                         merged layout
Design        ``NAME.def``                                         placed and routed design
Abstract      ``NAME.lef``                                         outline, pins and obstructions
Netlist       ``NAME.v``                                           final netlist
Parasitics    ``NAME.spef``                                        final extraction
Late timing   ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``    late model of each corner
Early timing  ``NAME_SS_min.lib``, ``NAME_TT_min.lib``,            early model of each corner, to be read
              ``NAME_FF_min.lib``                                  with ``read_liberty -min``
Constraints   ``NAME.sdc``                                         constraints file of both modes
============  ===================================================  ==========================================

The timing models are written one corner per session, with the
propagated clock tree and the parasitics of the final stage. OpenROAD's
model writer times every input at one slew, so each model is written on a
grid of 5 data slews (5, 40, 100, 200 and 320 ps) and 4 clock slews (5,
30, 60 and 90 ps), and the tables are built from the grid. Each setup and
hold arc is a table of the constrained pin's slew and the clock pin's slew,
and each clock-to-output arc a table of the clock pin's slew and the load.
Slews outside the grid are extrapolated. On run r24's tile at SS, the
setup at ``scan_in[0]`` rises by 33 ps from 5 to 320 ps of data slew, and
the clock-to-output of ``rs_valid`` by 20 ps from 5 to 90 ps of clock
slew. The combinational arcs (``scan_out`` from ``scan_mode``) and the
clock tree path arcs keep the values at 5 ps. The writer
gives each clock-to-output arc one table, the late one, but the early
analysis of the same path is faster, because it takes the low end of the
capacitance range that the kit gives each input pin. The early model is
the same file with each clock-to-output table moved by the early less the
late arrival and slew at each load. On the tile views that the top of run
r19 read, the late table overstates the minimum clock-to-output by up to
15.2 ps at SS and 7.5 ps at FF. The sign-off command reads only the late
model of a macro, so its hold figures at the top on tile outputs are
optimistic by up to those amounts. The flat timing check covers those paths
and passes on run r19.

The integrator's view check (``make check-views``) times each level's late
and early models at SS and FF against a session on the level's routed
netlist and extracted parasitics, once with the constraints' drivers and
loads and once with ideal ports. It fails when any arc differs by more than
10 ps. The table gives its results.

==============================  ======  =================  ==================  ============
Level                           Corner  Ports              Largest difference  Result
==============================  ======  =================  ==================  ============
tile (views of run r17)         SS      drivers and loads  8.6 ps              pass
tile (views of run r17)         SS      ideal              0.0 ps              pass
tile (views of run r17)         FF      drivers and loads  3.2 ps              pass
tile (views of run r17)         FF      ideal              0.0 ps              pass
tile (r24, slew tables)         SS      drivers and loads  3.0 ps              pass
tile (r24, slew tables)         SS      ideal              0.4 ps              pass
tile (r24, slew tables)         FF      drivers and loads  1.4 ps              pass
tile (r24, slew tables)         FF      ideal              0.4 ps              pass
top (run r19)                   SS      drivers and loads  39.7 ps             fail
top (run r19)                   SS      ideal              38.6 ps             fail
top (run r19)                   FF      drivers and loads  34.9 ps             fail
top (run r19)                   FF      ideal              29.4 ps             fail
top (run r24)                   SS      drivers and loads  24.0 ps             fail
top (run r24)                   SS      ideal              17.6 ps             fail
top (run r24)                   FF      drivers and loads  16.6 ps             fail
top (run r24)                   FF      ideal              12.0 ps             fail
top (r25, slew tables)          SS      drivers and loads  12.1 ps             fail
top (r25, slew tables)          SS      ideal              15.3 ps             fail
top (r25, slew tables)          FF      drivers and loads  8.8 ps              pass
top (r25, slew tables)          FF      ideal              9.0 ps              pass
==============================  ======  =================  ==================  ============

The rows marked with slew tables are the models of commit 7bc522a, written
in run r25's views stage from run r24's tile database (the same netlist as
runs r17 and r20). With the slew tables the failing case, the tile's models
with ``rs_valid`` 10% slower, fails on that arc alone (37.5 ps late, 37.6 ps
early), as it must. The top rows of runs r19 and r24 come from models
written before the slew tables, and those of run r25 from a top built on
them. In run r25 the largest differences at SS are on ``scan_out[4]`` from
``scan_mode`` (15.3 ps, a combinational arc through a tile, which the
tile's model holds for one 5 ps input slew) and on the setup checks of
``scan_in[8]`` (12.1 ps) and ``scan_en`` (11.6 ps). Run r24's tile models give
every input pin the kit's 320 ps limit, and every difference over the
limit there is again on a scan port of a tile's chain (``scan_in[8]`` setup
and hold, and ``scan_out`` at SS).

Every difference over the limit at the top is on a scan port of a tile's
chain (``scan_in[12]`` setup and hold at both corners, and ``scan_out`` at
SS by up to 20.6 ps). These are the only ports whose paths pass through a
tile, and the tile's own check finds 0.0 ps on its scan ports. The
tile's model is written at ideal port slews, with one setup and one hold
value per arc, while at the top the net into a tile's ``scan_in`` pin
has up to 374 ps of slew and its ``core_clk`` pin 45.8 to 60.4 ps at SS.
Timed alone at those slews, the tile's setup and hold at ``scan_in`` move
by 36.8 ps and its clock-to-output by 15.6 ps, which accounts for the
differences. The 374 ps is over the kit's 320 ps limit, which the tile's
model did not carry, so neither the top's repair nor its sign-off saw
it. The models now give every input pin that limit, and no run has used
them yet. The early model also keeps the late table on combinational
arcs (``scan_out`` from ``scan_mode``, 13.9 ps at SS). Every other port of the top is within 0.3 ps
with ideal ports and 7.7 ps with the constraints' drivers (``cfg_ready``
at SS). The scan ports are timed at 10 ns in mode ``shift``, where these
differences are small against the budget, but the check fails.
The first models of run r19 had measured the early output arcs 263
``core_clk`` periods off, because their session timed ``core_clk`` and
``fab_clk`` as related clocks. The models are now written with the two
clocks asynchronous, and the figures above are those of the models
written again in that way.

``make handoff`` built every view of both levels from run r24's final
databases (second ECO pass, commit d5bf861) into ``build/handoff/``. Those
views are not released, because the top's sign-off fails (section 11), and
its timing models hold the tile's checks for one ideal slew.

9 Estimates from the SRAM views
===============================

The platform gives the three SRAM macros (``fakeram_256x128``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``) typical Liberty views
only. The SDC of each level therefore derates their arcs by 10% each way,
and every slack or Liberty figure that rests on a path through them is an
estimate. Their power is taken as 2.0 mW each, which makes the power and IR
figures estimates too.

10 What was not checked
=======================

The following were not checked, or were checked only in part:

* The top's timing views against its layout (section 8).
* Electromigration. The IR analysis reports currents but judges none.
* Dynamic IR drop. Only the static drop with ideal sources at the bumps was
  computed.
* Antenna rules, which the kit does not have.
* Design rules in full. The deck ran on 203 of the top's 1,012 windows, and
  168,910 markers in 20 rules that stock blocks break too were not judged.
* Devices. The kit has no LVS deck. The metal and vias were traced to the
  cells' pins, the SRAMs were taken as their LEF pins and the tiles were
  traced to their pins only.
* Equivalence with ``scan_en`` at 1. The netlist was compared with
  ``scan_en`` at 0 and without ``scan_out``, and 4 of the 19,805 compare
  points against the RTL rest on 20,000 random cycles.
* Clock crossings in mode ``shift``, which were not searched, and the
  crossings from ``core_rst_n`` and ``scan_in``, which are listed with a
  reason but were not checked.
* Corner spread of the wires, since one set of RC rules serves the slow and
  the fast corner.
* Glitch power, which the activity of a run without cell delays leaves out.
* The M7 straps over the east register files, the balance of every clock
  group to one target and the pin spacing at the clock pin were routed in
  run r23, whose ECO, final stage and full sign-off are not recorded.
* ``make signoff`` from a clean checkout. Run r19 took its stages at several
  commits (*Implementation runs*, run r19).

11 Sign-off status
==================

The sign-off command was run on the final database and GDS of each level.
The table gives the verdicts.

=====  =====  ==============  ========================================================
Level  Run    Verdict         Figures
=====  =====  ==============  ========================================================
tile   r25    SIGNOFF PASS    28 checks pass, setup +18.6 ps, hold +9.9 ps, clock skew
                              16.9 ps, IR drop 0.23%; 29 with ``--release``
top    r25    SIGNOFF         25 checks pass, lvs, routing, IR drop and clocks among
              PARTIAL         them, setup +14.2 ps at SS and hold +10.2 ps at FF, the
                              worst of both modes; drc, run by itself, passes
=====  =====  ==============  ========================================================

The top of run r25 is not signed off. Its sign-off ran without drc, lock
and mutants, and drc by itself (``--only``), which passed. The table gives the items that
fail or are open, with the project's own checks on the same database.

=======================  ====================================================  ========  ======
Item                     Run r25, after the ECO stage                          Limit     Result
=======================  ====================================================  ========  ======
Slew                     2 pins at SS (worst 337.3 ps at                       320 ps    open
                         ``u_output_reorder/wire2962/A``), 1 at TT, 1 at FF,
                         in both modes
Flat clock skew          108.5 ps                                              100 ps    fail
Views check              12.1 ps on the scan ports at SS (15.3 ps with ideal   10 ps     fail
                         ports)
=======================  ====================================================  ========  ======

The project's flat timing check passes, with +14.2 ps setup at SS and
+8.4 ps hold at FF in mode ``func``, and so do the layout, scan shift and
four-state reset checks. The stage commits of run r25 are given in
*Implementation runs*.
