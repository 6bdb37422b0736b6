.. ===========================================================================
.. runs.rst: table of implementation runs
.. ===========================================================================

====================
Implementation runs
====================

Every run that decided something is listed below, failed ones too, with its
record. Slacks are at SS with 5% derates early and late, 27 ps setup and 8 ps
hold uncertainty. Runs r01 to r05 stopped at global placement with ideal
clocks, so their hold figures are ideal-clock figures. From run r06 on, setup
is read at SS and hold at FF with propagated clocks, and routed runs give
the router's violation count (DRC) after detailed routing and the overflow
after global routing.

=====  =======  =============  ================  ========  =======  ===========  ========  =====  ===========================
Run    Commit   Level          Stage reached     WNS (ps)  TNS      Hold (ps)    Overflow  DRC    Area
=====  =======  =============  ================  ========  =======  ===========  ========  =====  ===========================
r01    5ea4f98  ``mlse_tile``  global placement  +52.9     0        +9.2 ideal   not run   not    26,278 cells, 84.5 x 84.2 um
                                                                                            run    die, 58.9%
r02    0860139  top            global placement  -5.9      -40.8    +11.2 ideal  not run   not    27,410 cells, 418.6 x
                                                                                            run    220.3 um die
r03    2236687  top            global placement  +0.5      0        +11.1 ideal  not run   not    27,428 cells, 418.6 x
                                                                                            run    220.3 um die
r04    e975511  top            global placement  -274.2    n/r      n/r          not run   not    27,284 cells, 418.6 x
                                                                                            run    220.3 um die
r05    922ed5d  top            global placement  +11.1     0        +11.5 ideal  not run   not    27,336 cells, 418.6 x
                                                                                            run    220.3 um die
r06    089ed2b  ``mlse_tile``  GDS               +34.7     0        +6.8 FF      0         0      28,920 cells, 84.5 x 84.2 um
                                                                                                   die, 62.3%
r07    089ed2b  top            global routing    -171.9    -18,044  +4.4 FF      0         not    47,189 cells, 418.6 x
                                                                                            run    220.3 um die
r09    5b0ec16  top            GDS               -54.4     -4,493   -14.8 FF     0         0      43,161 instances, 418.6 x
                                                                                                   220.3 um die
r10    9ba4e25  ``mlse_tile``  GDS               +11.6     0        +10.5 FF     0         0      28,524 cells, 87.5 x 86.9 um
                                                                                                   die, 57.8%
r11    b6d7922  top            detailed routing  +2.4 GR   0        +14.0 FF GR  0         not    45,472 instances, r06 tile
                                (stopped)                                                   read
r12    1f151d3  top            GDS               -35.3     -1,146   -16.0 FF     0         0      45,491 instances, r06 tile,
                                                                                                   418.6 x 220.3 um die
r13    1f151d3  ``mlse_tile``  extraction        +6.3      0        +10.2 FF     0         0      70,430 instances with fill
r14    2d695e8  top, tile      ECO probes        -34.5     -1,201   -20.2 FF     n/a       2,257  r12 and r10 databases,
                               (stopped)                                                          stopped after iteration 0
r15    9e290df  ``mlse_tile``  GDS, sign-off     +25.1     0        +9.6 FF      0         0      28,610 cells, 87.48 x 86.94 um
                                                                                                   die, 57.9%
r16    dfba0a5  top            GDS, sign-off     -35.3     -278     -4.4 FF      0         0      37,155 cells, r15 tile,
                                (ECO routing                                                      430.7 x 224.6 um die
                                open)
r17    b6785a9  ``mlse_tile``  GDS, sign-off     +18.6     0        +9.9 FF      0         0      28,610 cells, 87.48 x 86.94 um
                                                                                                   die, 57.9%
r18    788a422  top            global routing    -66.3     -586     -13.7 FF     n/r       not    48,367 instances, r17 tile,
                                                                                            run    430.7 x 224.6 um die
r19    ea97a28  top            GDS, sign-off     +18.6     0        +7.8 FF      0         0      50,097 cells, r17 tile,
                                                                                                  439.8 x 224.6 um die
r20    fbff058  ``mlse_tile``  GDS, sign-off     +18.6     0        +9.9 FF      0         0      28,610 cells, 87.48 x 86.94 um
                                                                                                   die, 57.9%
x5     e06074d  top            global routing    -24.2     -364     -4.3 FF      0         not    49,883 instances, r19
                                                                                            run    placement
r21    1ca62c8  ``mlse_tile``  ECO probe, GDS,   +49.5     0        +8.0 FF      n/a       0      r20 routed database, 125
                               partial sign-off                                                   SLVT and 12 RVT swaps
x6     94b283a  top            global routing    +13.0     0        -23.7 FF     0         not    50,151 instances, r19 clock
                                                                                            run    database
x7     0824bc5  top            global routing    -460.6    -190610  -24.6 FF     0         not    50,594 instances, r19 clock
                                                                                            run    database
x8     068f2d2  top            global routing    +13.0     0        -24.3 FF     0         not    50,151 instances, r19 clock
                                                                                            run    database
r23    96c077c  top            detailed routing  -113.4    -1,914   +4.0 FF      0         0      49,294 instances, r20 tile,
                               (ECO stopped)                                                      439.8 x 224.6 um die
x9     67c0eed  top            global routing    -41.8     -140     +11.8 FF     0         not    48,921 instances, r23 clock
                                                                                            run    database
x11    c64fe07  top            ECO to routing    +9.5      0        +10.0 FF     n/a       not    r23 routed database, 19
                                                                                            run    delay buffers, 4 sinks moved
x12    0a6fc80  top            clock tree        -1.0      -1.0     +9.4 FF      not run   not    42,088 instances, r24 tile,
                                                                                            run    chains by clock group
r24    c589f7b  ``mlse_tile``  GDS, sign-off     +18.6     0        +9.9 FF      0         0      28,610 cells, 87.48 x 86.94 um
                                                                                                   die, 57.9%, clean clone
r24    c589f7b  top            detailed routing  -31.3 GR  -386.5   +8.1 FF GR   0         0      49,627 instances, r24 tile
r24    c682726  top            GDS, sign-off     +26.3     0        -4.1 FF      n/a       0      first ECO pass; 98,791 um2
                               (FAIL)                                                             die, 15 slew pins
r24    d5bf861  top            GDS, sign-off     +26.2     0        +0.8 FF      n/a       0      second ECO pass; 40,664
                               (FAIL)                                                             cells, 2 slew pins
r24    c682726  ``mlse_tile``  release sign-off  +18.6     0        +9.9 FF      n/a       0      ``signoff run --release``:
                                                                                                  SIGNOFF PASS, 28 passed
x13    c29b193  top            clock tree        -8.1      -84.4    +9.7 FF      not run   not    42,068 instances, r25
                                                                                            run    placement, delays removed
r25    a18790c  top            detailed routing  -8.5 GR   -10.1    +14.0 FF GR  0         0      44,045 instances, slew-table
                                                                                                   views, chains by group
r25    0c8174e  ``mlse_tile``  release sign-off  +18.6     0        +9.9 FF      n/a       0      ``signoff run --release``:
                                                                                                  SIGNOFF PASS, 29 passed
r25    eca8a1a  top            GDS, sign-off     +14.2     0        +10.2 FF     n/a       1,657  ECO routed again after
                               (drc apart)                                                 (0)    DRT-1231; 98,791 um2 die,
                                                                                                  2 slew pins, drc passes
x13    c29b193  top            global routing    -3.8      -3.8     +11.3 FF     n/r       not    43,899 instances, expected
                                                                                            run    flat skew 79.2 ps
x14    0c8174e  top            ECO routing in    +14.2     0        +10.2 FF     n/a       0      r25 ECO database, every
                               a new session                                                      wire routed again
x15    0c8174e  ``mlse_tile``  ECO routing       not       not      not timed    n/a       322    r24 routed tile, 50 nets
                               (stopped)         timed     timed                                     rerouted, first iteration
r26    5e36414  top            GDS, sign-off     +14.2     0        +10.2 FF     n/a       0      run r25 rebuilt from an
                               electrical only                                                    empty folder, same figures;
                                                                                                  6 slew items fail
=====  =======  =============  ================  ========  =======  ===========  ========  =====  ===========================

Records: ``r01_tile_trial.rst``, ``r02_top_trial.rst``,
``r03_top_reset_copies.rst``, ``r04_top_copies_lost.rst``,
``r05_top_reset_copies_kept.rst``, ``r06_tile_first_routing.rst``, ``r07_top_first_pass.rst``, the sign-off record ``r08_tile_signoff.rst``,
``r09_top_second_pass.rst``, ``r10_tile_second_pass.rst``,
``r11_top_route_stopped.rst``, ``r12_top_third_pass.rst``,
``r13_tile_leaf_balance.rst``, ``r14_eco_probe.rst``,
``r15_tile_third_pass.rst``, ``r16_top_fourth_pass.rst`` and
``r17_tile_clean_rebuild.rst``, ``r18_top_unit_regions.rst`` and
``r19_top_wide_west_strip.rst``, which also records probe x5, and
``r20_tile_rebuild_fbff058.rst``, ``r21_eco_threshold_swaps.rst`` and
``r22_top_clock_one_target.rst``, which records probes x6, x7 and x8, run at
three threads, ``r23_top_m7_one_target.rst``, which records probes x9,
x10 and x11, ``r24_clean_signoff.rst``, which records probe x12, run
at commit 0a6fc80 with the change of the scan stitching that run r25 took,
and ``r25_top_slew_tables.rst``, which records probes x13, x14 and x15, and ``r26_electrical_items.rst``. Run r26's slacks are its final stage's, and its sign-off ran the electrical check alone. Run r23's figures are those of its
extracted wires before the ECO stage, which stopped twice on DRT-1231 and
was then ended without a result. Run r24 is ``make signoff`` from a clean
clone. Its top's first row gives global routing (GR), whose overflow column
is the global router's, which wrote no congestion report, and its second
and third rows the final stage and sign-off after the first and the second
ECO pass on the same routed database, whose routing ended with no
violation each time. The tile's release row is ``signoff run
--release`` on the same tile database, at commit c682726. Run r25's first row is
its global routing at commit a18790c, with the violation count of its
detailed routing, which ended clean. Its second row is the tile's release
run at commit 0c8174e, in a clone where the lock check ran, and its third
the ECO and final stages at commit eca8a1a with sign-off's figures; its
DRC column gives the ECO router's count and, in parentheses, sign-off's
routing check's. Run
r21 is a probe of the ECO stage on run r20's routed database with raised
margins, and its figures are sign-off's (placement, lvs, routing, equiv,
slack and drc only). Run r19 ran
its placement and clock tree at commit 98928b2, its global route at
ea97a28 (+4.3 ps setup, +0.7 ps hold at FF), its detailed routing at
3a83682 and its ECO and final stages at 83b51de. Its figures are the
final stage's; sign-off found no setup or hold miss in either mode at any
corner, and its DRC column is the count at the end of the ECO's routing. Run r18
ran to its clock tree at commit b6785a9 and its global route at 788a422;
its overflow was not read (n/r). Run r14's figures are those of the top
probe before its repair, and its DRC column the router's count after
the first iteration, when it was stopped. Run r15 routed up to detailed
routing at commit 3753dbd and ran its ECO and final stages at commit
9e290df; its DRC column is the sign-off routing check's, since the ECO
session's router kept 143 markers that the check does not find. Run r16's
figures are the sign-off run's on its routed database before the ECO
stage, whose routing had not ended when the record was written. Run r11
was stopped in detailed routing on a misread log, so its figures are those
of global routing (GR). Runs r11 and r12 were built on the tile of run r06.
Run r13 ran its stages by hand from a copy of the clock-tree script, and
made no GDS. Run r09
was built on the tile of run r06; its sign-off hold in shift mode is -320.1 ps,
from constraints since corrected. Run r04 ran on the working tree after
commit e975511 and failed; its TNS and hold were not read (n/r).
