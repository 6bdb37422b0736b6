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
together simulate about 45,000 core cycles and take about one second of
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
                    window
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
coverage                   passes signoff's bars (90% of lines and of branches)
mutants                    pass signoff's bars on both levels; survivors in section 4
gate-level runs            not run yet
=========================  ==========================================================

4 Surviving mutants
===================

Three mutants of the second draw survive. None of them can change an output
under input that the interface allows.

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

The tile's own draw (its configuration runs the top's bench on every tile
copy) passes the bars too, but six of its mutants survive and have no better
test yet. They are listed here as open work.

=====  =========================  ==============================================
Draw   Place                      Change
=====  =========================  ==============================================
17     ``result_select``          wrap of the round-robin candidate, bit 0 of
                                  the constant inverted
18     ``buffer_read_arbiter``    the grant condition of the search inverted
30     ``buffer_read_arbiter``    the pointer advances by 0 in place of 1
93     ``result_select``          ``found`` stuck at 1 for ``rs_word``
102    ``level_bank``             reset term of the gate enable stuck at 0 (as
                                  above, unreachable)
109    ``mlse_engine``            bit 2 of engine 0's step counter inverted
=====  =========================  ==============================================

Draws 17, 18 and 30 change the order in which engines are served on the
tile's read port and result slot. A test that starts all four engines of one
tile within a few cycles of each other, at the tightest occupancy, should
expose them. Draw 93 changes ``rs_word`` only while ``rs_valid`` is low,
which the reorder ignores. Draw 109 should change engine 0's result words and
needs a closer look at why no run caught it.

5 Known weaknesses
==================

* The RTL assertions are qualified by their module's synchronous reset only.
  From a random or all-ones power-up state they can fire in the two cycles
  before the reset's delay stages have cleared, because the reset signal
  itself starts with a random value. The bench runs from random starts pass
  with assertions switched off. signoff's RTL runs start from a defined state
  and its gate-level runs have no assertions, so neither is affected.
* The bench judges the latency of a word only for windows whose samples
  arrived without an idle cycle.
* A core reset during or just after a write-back leaves that row's value
  (old or refined) to the timing of the reset, and no run reads such a row
  again.
