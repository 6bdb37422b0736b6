.. ===========================================================================
.. verification.rst: testbench, model and what they cover
.. ===========================================================================

=============================
portree-mlse verification
=============================

1 Approach
==========

The reference model (Python) is written from the specification and is
bit-exact at the ports: from the input stream of samples, slot markers and
configuration packets it gives the sequence of output words with their
first, last and source fields. A generator turns each test case into a
stimulus file and an expected file under ``tests/cases``. The testbench
plays the stimulus cycle by cycle against ``portree_mlse`` and checks the
output words against the expected file, and it checks the protocol rules of
the interface description by itself. The tile is tested where it stands, in
all eight copies, by the top's bench.

The bench and the model were written from the specification without
reference to the RTL's internals. The model has its own unit tests of
hand-computed cases.

2 Bench runs
============

The bench has twelve runs. Each is selected by ``+test=NAME``. All twelve
together simulate about 54,000 core cycles and take under two seconds of
simulation time in Verilator.

==================  ==============================================================  =====
Run                 Content                                                          Review
==================  ==============================================================  =====
``basic``           rows written first, bursts of 1 to 13 windows, two bursts of     
                    one source in a row, discarded and spread packets, a row write
                    meeting its own source's burst, early and invalid markers
``workload``        one 300-window burst at full rate; prints the throughput         1
                    figure and gives the activity for power
``back_to_back``    72 shortest bursts in groups of three, at every first lane       2
``gaps``            idle gaps of 1, 30 and 100 cycles ending in each word of a       6
                    window, then 16 bursts whose windows start in one tile 43
                    to 48, 50, 55 and 42 cycles apart
``payload_change``  ``payload_windows`` written at every window index; a fabric     5
                    reset alone mid-burst
``crossing_reset``  fabric or core reset at each fabric cycle of a row transfer,     4
                    at three core phases (84 trials)
``long_bursts``     40-window bursts at every lane at full rate                      7, 12
``lanes``           eight-window bursts back to back at every first lane             12
``noisy``           248 windows of noisy and random samples; every engine decodes    8
                    seven or eight of them
``preamble_zero``   the symbol before the slot gives position 0 its own level        10
``resets``          core, fabric and both resets mid-traffic at minimum length,      3
                    from random inputs, with an access in the first cycle after
                    each
``row_timing``      a row write stepped one core cycle at a time across another
                    source's marker and write-back (138 trials)
==================  ==============================================================  =====

The bench's own checks are: the output words against the model, the framing
of ``dec_first``, ``dec_last`` and ``dec_source``, the idle values of the
``dec_`` outputs, no ``dec_valid`` during a core reset, ``cfg_ready`` low
during each reset and after the last word of a packet that crosses, the
edge counts of the reset synchronizers, the word latency bound, and
``scan_out`` at 0 in functional mode. Each was seen to fail once on a
deliberately broken stand-in of the design or a corrupted expected file.
The generator also refuses to write a case that does not expose the fault it
targets: in ``noisy``, every one-term fault of any state's four-way minimum
in any engine, and a best state paired with survivors one step off; in
``preamble_zero``, counting position 0; in ``row_timing``, a rewritten row
that decodes like the row it replaces.

RTL assertions check the level latency budget, the staging of samples, the
engine occupancy and level bank of every start, bank reloads against engine
copies, result words waiting for a grant, and the reorder buffers' written
flags.

3 Results
=========

The table gives the state of each check at the commit named in the README.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
bench, RTL                 12 of 12 runs pass (signoff)
throughput figure          23,953 decoded symbols per kcycle, goal 23,800
model unit tests           54 of 54 pass
coverage                   100% of lines and of branches on both levels
mutants                    tile 28 of 30, top 27 of 30; survivors in section 4
gate-level runs, tile      24 of 24 pass (synthesized and routed netlists, seeds
                           1 to 3 and all ones)
four-state reset           passes (Icarus, every control output known after reset)
scan shift, tile           3 chains of 1,292, 1,293 and 1,293 flops shift intact
=========================  ==========================================================

4 Surviving mutants
===================

Each level draws its own mutants, 30 over all modules and 20 in control
logic. The tile's draw runs the top's bench with the mutant in all eight
tile copies. No survivor of either draw can change an output under input
that the interface allows, except for the cycle in which a result word
appears, which the specification leaves free within the word latency.

4.1 Top draw
------------

Three mutants of the top's draw survive.

* ``staging_slot``: the buffer half of one staging slot stuck at 0. The write
  and the read of a window then use the same half, which works while the
  write of window w+32 never reaches a word before the engine of window w has
  read it. At the full input rate word k of window w+32 is written about 170
  + k cycles after window w's first word and read from about 21 + 10k cycles
  after it, so the write never overtakes the read. The second half is margin
  that no legal input uses.
* ``level_bank``: the reset term of a level bank's clock gate enable stuck at
  0. The banks have no reset and every burst loads its bank before its first
  window starts, so the bank's value during and after a reset is never read.
* ``clock_gate``: the test enable of one engine's clock gate inverted. The
  engine's clock then runs in every cycle, which costs power but changes no
  output.

4.2 Tile draw
-------------

Five mutants of the tile's draw survive. The table lists them, and the
paragraphs after it give the reason that no run can fail on them. Draw 17
is caught only by the last part of the ``gaps`` run, which is described
first.

=====  =========================  ==========================================
Draw   Place                      Change
=====  =========================  ==========================================
18     ``buffer_read_arbiter``    the grant condition of the search inverted
                                  where it sets the round-robin pointer
30     ``buffer_read_arbiter``    the pointer advances by 0 in place of 1
93     ``result_select``          ``rs_word`` loaded in every cycle, not only
                                  with a word
102    ``level_bank``             reset term of bank 0's gate enable stuck
                                  at 0
109    ``mlse_engine``            bit 2 of engine 0's step counter inverted
                                  at the flop output
=====  =========================  ==========================================

Draw 17 makes the result slot's search go from engine 3 to engine 1, so
engine 0 is skipped whenever engine 2 was the last engine served. Engine 0's
word then waits until engine 1 or 3 is served, and it is lost if that takes
longer than the 32 cycles for which the engine holds it. In the other runs
the wait stayed shorter, and the mutant only delayed words by up to 20
cycles. The ``gaps`` run ends with 16 bursts in which one tile's fifth
to ninth windows start 43 to 48, 50, 55 and 42 cycles apart, each burst on
the next tile and ending on a multiple of four cycles. Engine 2's last word
and engine 0's first word of its second window are then offered together,
and engine 3, started only 42 cycles before engine 0 and with its first
read behind other engines' reads, offers its next word too late to release
engine 0's. Under the mutant a word of engine 0 is overwritten before it is
sent and the reorder buffer's written-flag assertion fires. The lost word
would also stall the output.

Draws 18 and 30 change only the pointer of the buffer read port, so the
port still grants one waiting request in every cycle, in another order. An
engine asks for its next word as soon as it has moved the previous one into
its sample register, about eight cycles before it needs it, and at most three
other engines can be ahead of it, so no order makes a sample late. The
order only moves a window's first read, and with it the window's result
words, by up to four cycles. The specification leaves the order free and
bounds only the word latency (260 cycles, of which the runs reach 197), so
the two designs cannot be told apart at the ports.

Draw 93 changes ``rs_word`` only in cycles after one in which no word was
sent, where it reads 0 instead of the last word's number while ``rs_valid``
is low. The top writes a tile's word into the reorder buffer only in a
cycle with ``rs_valid``, so no top port changes. The interface does not
state the value of ``rs_word`` while ``rs_valid`` is low, and the tile is
tested only through the top's bench. Catching it would need the interface
to state that the ``rs_`` outputs hold and a bench at the tile's ports.

Draw 102 stops bank 0 from loading ``lv_data`` while the tile is in reset.
After a core reset the first burst uses bank 0 and broadcasts its levels
before its first window starts (specification, sections 5 and 7.3), so the
bank's value from the reset is never copied into an engine. A start that
names bank 0 before any broadcast would expose it, and the interface rules
that out.

Draw 109 is equivalent. Every reader of the step counter, its own
increment included, sees bit 2 inverted, so the stored value at step t is
the seen value at step t-1 plus one. The counter is cleared at the end of
every window and in reset. The seen value is then t with bit 2 inverted at
every even step t and exactly t at every odd step, because adding one to an
even number never carries into bit 2. A result word is closed only at a
step whose low five bits are 31, which is odd, and the word number is taken
from that same step, so every output is the same in every cycle. signoff's
proof did not finish within its time limit, so the mutant stays listed as a
survivor.

5 Known weaknesses
==================

* The RTL assertions of each module are armed only after its reset has
  been low for four consecutive cycles, because the reset copies power up
  with a random value for up to three cycles. The counter and the assertion
  statements are fenced from synthesis, so the netlists are unchanged, and a
  final assertion fails a run in which the checks were never armed. Faults
  in the first four cycles of a reset are therefore not checked.
* The bench judges the latency of a word only for windows whose samples
  arrived without an idle cycle.
* A core reset during or just after a write-back leaves that row's value
  (old or refined) to the timing of the reset, and no run reads such a row
  again.

6 Checks of the project's own
=============================

These checks cover what the sign-off command does not measure. Each is run
by ``make signoff`` and was seen to fail on the bad input named in the table.

=========================  ====================================  ==========================================
Check                      Method                                Bad input that makes it fail
=========================  ====================================  ==========================================
scan shift                 Verilator on the routed netlists,     two flops' scan inputs swapped
                           kit cells modelled from Liberty, a    (``tests/cases/scan_swap.py``)
                           pattern through every chain, two
                           random starts to expose unknowns
four-state reset           Icarus on the RTL, both resets at     the reset of the read counter
                           their minimum lengths from an         removed from the output reorder
                           unknown state, every control          (``tests/cases/reset_x_bad.sed``)
                           output and clock-gate enable known
flat timing                sta on both routed netlists, every    a tile SPEF of one net; an SDC with
                           tile's SPEF by path, SS and FF,       450 ps of uncertainty
                           ``func`` and ``shift``, and the
                           add-compare-select loop
flat clock                 insertion and skew at every flop and  about 200 ps added on the wires into
                           SRAM clock pin, and the tile's own    tile 3's clock
                           budgets
layout                     SLVT share, tile utilization and      slice sites moved, turned and
                           shape, channels, bit-slice sites,     missing; a VDD bump moved off its
                           sign-off's power sources on each      strap and no VSS bumps
                           rail's M9 straps, in 16 um pads on a  (``tests/cases/power_sources_bad.toml``)
                           50 um grid
=========================  ====================================  ==========================================
