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

The tile is also handed off as a macro of its own, so it has a second bench
at its own ports. The tile's port description (*portree-mlse interface*,
section 7) gives the cycle of every event at those ports. A cycle model of
that description, with the reference model's detection for the data, gives
the expected value of every result output in every cycle. The description
states what the frozen RTL does, so this bench checks the tile against its
stated behaviour, not against a reading of the specification made apart from
the RTL.

2 Bench runs
============

2.1 Top bench
-------------

The top's bench has twelve runs. Each is selected by ``+test=NAME``. All
twelve together simulate about 54,000 core cycles and take under two seconds
of simulation time in Verilator.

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

2.2 Tile-port bench
-------------------

The tile-port bench drives one ``mlse_tile`` from a stimulus file and
compares ``rs_valid``, ``rs_engine``, ``rs_word`` and ``rs_data`` in every
cycle with an expected file. Both files come from a second generator, whose
cycle model follows the tile's port description and takes each word's data
from the reference model's detection of the samples and levels that the
engine reads. In cycles without a write, start or load, the bench drives
random values on every input that a valid qualifies. The bench has four
runs, which together simulate 33,800 core cycles.

==================  ==============================================================
Run                 Content
==================  ==============================================================
``tile_reads``      196 windows, each started in the cycle of ten whose first
                    read meets a pointer and a set of other engines' reads not
                    met before, or joins their read phase, with a grant in every
                    cycle so that each first read's wait shows in the cycle of
                    its words
``tile_results``    groups of four windows started one to three cycles apart,
                    under grants in every cycle, in every second and third
                    cycle, in every fourth cycle at each phase, and at random
                    spacings of one to four cycles, and starts that name
                    engines 4 to 7
``tile_levels``     a start in the cycle after its bank's load, a reload right
                    after a copy, loads in the last low cycle of a reset, during
                    a reset and in the cycle after it, a reset with no load,
                    and 32 alternating loads and starts
``tile_resets``     24 resets of 1 to 12 cycles, from the first reads to the
                    last word, with grants, starts and writes in the first low
                    cycle and around the end of each reset
==================  ==============================================================

Besides the expected file, the bench checks by itself that ``rs_engine``,
``rs_word`` and ``rs_data`` hold the last word's values while ``rs_valid``
is low, that ``rs_engine`` and ``rs_word`` are 0 in reset, and that
``rs_valid`` comes only two cycles after a ``rs_grant``. Each of these
checks and each field of the expected file was seen to fail once on a
mutated copy of the RTL: ``rs_word`` loaded in every cycle, ``rs_data``
loaded in every cycle, ``rs_word`` without reset, the selection granted in
every cycle, both wrong pointer rules of the read port, and bank 0 not
loaded in reset.

The generator refuses a case that does not expose what it targets. Under the
read port's two wrong pointer rules (the pointer left on the engine served,
and the pointer set after the last engine of the search that was not
served), 267 and 929 output cycles of ``tile_reads`` change. Each of the 49
windows of ``tile_levels`` decodes apart from every other level set of the
run. The generator also refuses a stimulus that breaks a rule for the tile's
inputs (interface, section 7.7), or in which a read would come late or a
word would be lost.

Of the 196 first reads in ``tile_reads``, 99 meet one other engine's read,
45 meet two, 5 meet three and 47 meet none. First reads wait up to two cycles
and later reads up to three.

2.3 Benches in sign-off
-----------------------

The tile's sign-off configuration names the tile-port bench as an extra
bench. signoff then runs it in the coverage and mutant checks of the tile,
beside the top's bench of the tile's design file, which keeps its twelve
runs. The bench check runs only the design file's bench, and the design
check applies its rules on the bench (twelve runs at most, no reach inside
the design, no DPI, no file written) to that bench alone. The tile-port bench
keeps those rules by its text. At a release only the design file's bench
counts, which signoff reports as a note.

3 Results
=========

The table gives the state of each check. The bench, coverage and mutant rows
are from the function checks of both levels on the current sources. The
other rows are at the commit named in the README.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
bench, RTL                 12 of 12 runs pass on each level (signoff)
tile-port bench            4 of 4 runs pass (signoff's coverage and mutant checks)
throughput figure          23,953 decoded symbols per kcycle, goal 23,800
model unit tests           54 of 54 pass
coverage, tile             100% of 212 lines and 79 branches, with the top's bench
                           alone and with both benches
coverage, top              100% of 755 lines and 331 branches
mutants, tile              30 drawn over all modules, 30 caught (3 more proved
                           equivalent and replaced); 20 in control logic, 19
                           caught; survivor in section 4.2
mutants, top               30 drawn over all modules, 27 caught; 20 in control
                           logic, 20 caught; survivors in section 4.1
gate-level runs, tile      24 of 24 pass (synthesized and routed netlists, seeds
                           1 to 3 and all ones)
four-state reset           passes (Icarus, every control output known after reset)
scan shift, tile           3 chains of 1,292, 1,293 and 1,293 flops shift intact
=========================  ==========================================================

4 Surviving mutants
===================

Each level draws its own mutants, 30 over all modules and 20 in control
logic. The tile's draw runs the top's bench with the mutant in all eight
tile copies, and the tile-port bench with the mutant in its one tile. The
top's draw runs the top's bench alone.

4.1 Top draw
------------

Three mutants of the top's draw survive. No input that the top's ports allow
tells any of them apart from the design, and no bench that the top's draw
runs can see the tiles' ports, so each stays listed as a survivor.

* Draw 2, ``staging_slot``: the buffer half of staging slot 3 stuck at 0.
  The write and the read of a window then use the same half, which works
  while the write of window w+32 never reaches a word before the engine of
  window w has read it. Word k of window w+32 is written about 170 + k cycles
  after window w's first word, and word k of window w is read about 21 + 10k
  cycles after it, at most three cycles later when the read port is busy
  (interface, section 7.3). The closest pair is word 15, read about 14 cycles
  before it is overwritten. Idle gaps in the input only widen the distance,
  and a start never waits for its engine at any legal input rate, because
  the 32 windows between two windows of one engine take at least 170.7
  cycles. The second half is margin that no legal input uses. The only place
  where the fault shows is the tile's ``bw_addr`` and ``ws_half``, inside the
  top.
* Draw 12, ``level_bank``: the reset term of bank 0's clock gate enable in
  tile 0 stuck at 0, so the bank does not load during a reset. Every burst
  broadcasts its levels before its first window starts, and the first start
  after a core reset belongs to a new burst (specification, sections 5 and
  7.3), so no engine copies a bank that a reset loaded. The tile's port
  description states the loading in reset, and ``tile_levels`` catches the
  same fault in the tile's draw (section 4.2), but the top's draw does not
  run the tile-port bench.
* Draw 22, ``clock_gate``: the test enable of engine 0's pipeline clock gate
  in tile 2 inverted. The engine's clock then runs in every cycle. The
  engine's registers that have no enable clear or hold the same values with
  the clock running as with it stopped, so no output changes. The
  specification does not state that an idle engine's clock stops, no bench
  can see a clock inside the design, and signoff's mutant check judges only
  the benches' outputs. The extra power shows only in the power check's
  workload, which the mutant check does not run.

4.2 Tile draw
-------------

One mutant of the tile's draw survives, draw 109, which is equivalent and
is described last.

The table gives the four mutants that survived the top's bench and that the
tile-port bench now catches, with the run that signoff's draw found failing
first.

=====  =========================  ==========================================  ===================
Draw   Place                      Change                                      Caught by
=====  =========================  ==========================================  ===================
18     ``buffer_read_arbiter``    the grant condition of the search inverted  ``tile_levels``
                                  where it sets the round-robin pointer
30     ``buffer_read_arbiter``    the pointer advances by 0 in place of 1     ``tile_reads``
93     ``result_select``          ``rs_word`` loaded in every cycle, not      ``tile_levels``
                                  only with a word
102    ``level_bank``             reset term of bank 0's gate enable stuck    ``tile_levels``
                                  at 0
=====  =========================  ==========================================  ===================

Draws 18 and 30 change only the read port's pointer, so the port still
serves one waiting read in every cycle, in another order. The order moves
the cycle of a window's first read, and with it every result word of the
window, which the tile's port description fixes and the top's bench cannot
see. Draw 93 sets ``rs_word`` to 0 in the cycle after a word, where the port
description states that it holds the word's number. Draw 102 leaves bank 0
with its levels from before a reset, where the port description states that
both banks take the level input register, and a start after the reset that
names bank 0 decodes with the wrong levels.

Draw 17 makes the result selection's search go from engine 3 to engine 1, so
engine 0 is skipped whenever engine 2 was the last engine served. Engine 0's
word then waits until engine 1 or 3 is served, and it is lost if that takes
longer than the 31 cycles in which it can be sent (interface, section 7.5).
The top's ``gaps`` run catches it with 16 bursts in which one tile's fifth
to ninth windows start 43 to 48, 50, 55 and 42 cycles apart, each burst on
the next tile and ending on a multiple of four cycles. Engine 2's last word
and engine 0's first word of its second window are then ready together, and
engine 3 offers its next word too late to release engine 0's. Under the
mutant a word of engine 0 is overwritten before it is sent and the reorder
buffer's written-flag assertion fires.

Draw 109 is equivalent. Every reader of the step counter, its own increment
included, sees bit 2 inverted, so the stored value at step t is the seen
value at step t-1 plus one. The counter is cleared at the end of every
window and in reset. The seen value is then t with bit 2 inverted at every
even step t and exactly t at every odd step, because adding one to an even
number never carries into bit 2. A result word is closed only at a step
whose low five bits are 31, which is odd, and the word number is taken from
that same step, so every output is the same in every cycle. signoff's proof
did not finish within its time limit, so the mutant stays listed as a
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
* The tile-port bench's expected timing comes from the tile's port
  description, which was read from the frozen RTL. A fault that the RTL and
  the description share is not found by it.
* The tile-port bench counts only in signoff's coverage and mutant checks.
  A failing run of it does not fail the bench check, no check confirms that
  it keeps the design check's rules on a bench, it is not run on the
  netlists, and at a release the tile's mutant figures are those of the top's
  bench alone (93.3% over all modules and 85% in control logic).
* No run has a first read that waits three cycles. That wait needs the
  starting engine to be the one served last while other engines ask, and an
  engine served last has had no other engine ask since, so a first read
  meets other reads only after another engine was served.
* No run of the tile-port bench starts a window in the cycle before a
  reset, since that start would break the spacing of 168 cycles in every
  trial, and every run holds ``scan_en`` at 0.
* The top's three survivors (section 4.1) can only be caught inside the top
  or by power, which no bench of the top's draw reaches.
* The slicing script looks up only the registers that the tile's settings
  name and does not count an engine's registers, so a register beyond
  those indices is first found by the layout check on the final tile. The
  column pitch and the overlap test take the width of each engine's
  ``path_metric[0]`` register for every register of the engine.
* The layout check and the flat timing check hold the slice counts as
  constants (168 registers an engine, 1,280 path-metric registers), not
  from the tile's settings. The placement report compares sites within
  0.0005 um and judges neither the number of sites nor the FIRM status.
  The layout check's bad-input case confirms the location failure alone,
  while the turned and missing registers in the same file are not each
  confirmed.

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
views                      sta on each level's late and early    the tile's models with the rise of
                           models, placed once, against its      ``rs_valid`` 10% slower, in the late
                           routed netlist and parasitics, at SS  and then in the early model, which
                           and FF, with the constraints'         must fail on that arc alone
                           drivers and with ideal ports, every
                           arc within 10 ps
=========================  ====================================  ==========================================
