.. ===========================================================================
.. specification.rst: portree-mlse detector specification
.. ===========================================================================

==============================
portree-mlse detector
==============================

1 Design
========

portree-mlse is the maximum-likelihood sequence detector of one 53.125 Gb/s
PAM4 receive lane. It takes 24 equalized samples per core clock cycle,
estimates the channel's 16 expected levels from each burst's preamble,
decodes the payload with 32 Viterbi engines and delivers the decided symbols
in stream order. It is built on ASAP7 at 1.107 GHz as two levels. The top,
``portree_mlse``, holds the input aligner, the channel memory and preamble
estimator, the output reorder and the configuration decoder. The hardened
partition ``mlse_tile`` holds four engines and their sample buffer, and is
placed eight times.

Data flows from west to east. Samples enter on the west edge, are packed into
windows by the aligner and written into the sample buffer of the tile that
owns each window. Each engine decodes its window from its own tile's buffer
and hands 64-bit words of decided symbols east to the reorder buffers, which
emit them in stream order on the east edge. The estimator sits at the west
end of the south side, next to the aligner and the scheduler pins, and
broadcasts each burst's refined levels north into every tile.

The ports, their timing and every outcome that can be seen at them are given
in the interface description (section 3 onwards of *portree-mlse interface*).
This document gives the function and the numbers that verification needs.

The RTL of both levels is frozen at commit 089ed2b, after the first full
pass of both levels to GDS. From then on an RTL change needs a reason from a
report, a review or a failing test, and is recorded in the runs.

2 Clocks, resets and modes
==========================

The design has two clocks and two modes.

================  =====================================  ======================  ==============
Name              Kind                                   Mode ``func``           Mode ``shift``
================  =====================================  ======================  ==============
``core_clk``      clock port                             0.903 ns (1.107 GHz)    10 ns
``fab_clk``       clock port, asynchronous               2.5 ns (400 MHz)        10 ns
``core_rst_n``    asynchronous active-low reset, core    synchronized            held inactive
``fab_rst_n``     asynchronous active-low reset, fab     synchronized            held inactive
================  =====================================  ======================  ==============

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in every
mode. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV for setup and at
FF for hold.

2.1 Reset synchronizers
-----------------------

Each reset pin drives a synchronizer of two flops with asynchronous reset,
clocked by its own domain's clock, followed by two plain flops. Only the
last plain stage drives the domain's synchronous resets and the forcing of
its clock-gate enables. In the core domain that stage is copied once for each
top unit (configuration crossing, aligner, estimator, channel memory and
output reorder), and the stage itself drives one further flop per tile. Each
copy sits beside the logic it resets, so no single flop drives the reset
across the die in one cycle. Assertion therefore reaches the logic at a clock edge, so
an operation in flight (a channel memory write, for example) happens whole or
not at all. Every other flop of the design has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

Counting rising edges of a domain's clock from the first edge at which its
reset pin is sampled high (edge 1), the domain's logic leaves reset at edge
4 and loads its first normal values at edge 5. From the first edge at which
the pin is sampled low, the logic is in reset from edge 3 on.

The tiles' ``rst_n`` passes through one flop at the top and one at the tile's
edge, so tile logic leaves reset at edge 6 and loads its first normal values
at edge 7. Every clock gate's enable is forced on while its domain's reset is
asserted, so gated flops see the reset.

2.2 Minimum reset lengths
-------------------------

The table gives the shortest reset pulse that the design is specified for.
Each covers the synchronizer, the delay stages, and the handshake that the
reset must clear in the other domain.

==============  ==========================  ==========================
Reset           Cycles of ``core_clk``      Cycles of ``fab_clk``
==============  ==========================  ==========================
``core_rst_n``  at least 8 (7.2 ns)         at least 3 (7.5 ns)
``fab_rst_n``   at least 12 (10.84 ns)       at least 4 (10 ns)
==============  ==========================  ==========================

``core_rst_n`` must therefore be low for at least 7.5 ns and ``fab_rst_n``
for at least 10.84 ns. The resets may be asserted alone or together, in any
phase of either clock. Each pin may be high for any time between two
pulses.

2.3 Reset of one domain alone
-----------------------------

A reset of the core domain abandons every burst in progress. No word of an
abandoned burst is emitted after the reset starts to act. The window
counter, the level bank selector and the live configuration register
``payload_windows`` return to their reset values (0, 0 and 8). While the core
domain is in reset, samples and slot markers are ignored, ``dec_valid`` is
low and ``cfg_ready`` is low (from at most three ``fab_clk`` edges after the
core logic enters reset). Section 9.3 gives when a configuration word can be
taken again after the reset. The contents of the channel memory and of the
sample and reorder buffers are kept, but the reorder buffers' written flags
are cleared. The tiles' level banks hold no defined value after a core
reset, since every burst broadcasts its levels before its first window
starts.

A reset of the fabric domain discards a configuration packet that is being
received and holds ``cfg_ready`` low. The core domain keeps decoding with its
live configuration, because the live registers sit in the core domain and
only ``core_rst_n`` resets them.

A transfer already handed to the clock crossing when either reset acts either
completes intact or is not performed (section 9.3).

2.4 Modes
---------

In ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis. In
``shift``, both are 1, both clocks run at 10 ns, the reset synchronizer
outputs are bypassed by ``scan_mode`` so every flop shifts, and every clock
gate is opened by ``scan_en`` on its test enable. Scan outputs are gated by
``scan_mode``, so they are constant in ``func``.

3 Burst framing
===============

3.1 Positions
-------------

The input ``smp_data`` carries 24 six-bit samples per cycle in which
``smp_valid`` is 1, lane 0 (bits 5:0) oldest. Cycles with ``smp_valid`` 0
carry no samples and are skipped in every count below.

A burst starts at its slot marker: ``sch_slot`` is 1 in a valid cycle, and
``sch_lane`` gives the lane of the burst's first preamble symbol and
``sch_source`` its 8-bit source ID. Sample positions are counted from that
symbol: position 0 is lane ``sch_lane`` of the marker cycle, and each later
sample (in lane order, then cycle order) is one position later.

=====================  ==========================================
Positions              Content
=====================  ==========================================
0 to 128               preamble (129 symbols)
129 to 129 + 128N - 1  payload, N = ``payload_windows`` windows
next 16 or more        tail, decoded only as overlap
=====================  ==========================================

N is the value of the live ``payload_windows`` register in the marker cycle,
latched into the burst's descriptor, so a later write affects only later
bursts.

3.2 Preamble
------------

The preamble symbol at position n is D[n mod 16], where D is the de Bruijn
sequence of order 2 over the four PAM4 symbols, starting at its first symbol:

    D = 0 0 1 0 2 0 3 1 1 2 1 3 2 2 3 3

Its 16 cyclic pairs (D[r-1], D[r]) are all different, so each of the 16
two-symbol patterns occurs exactly once in every 16 positions. The
transmitters send this sequence from this starting point.

3.3 Windows
-----------

Window i of a burst (i = 0 to N-1) holds the 160 samples at positions
113 + 128i to 272 + 128i: 16 samples of leading overlap, 128 core samples
(payload symbols 128i to 128i + 127) and 16 samples of trailing overlap.
Window i's sample j (0 to 159) is at position 113 + 128i + j. Its 160 samples
are packed into 16 words of 10 samples, word k holding samples 10k to
10k + 9, sample 10k in bits 5:0.

Windows are numbered w continuously across bursts from 0 after reset,
modulo 1024. Window w goes to global engine g = w mod 32, which is engine
e = g div 8 of tile t = g mod 8.

3.4 Early and invalid slot markers
----------------------------------

A burst ends after its last tail position, 129 + 128N + 15. A slot marker is
accepted only if its position 0 lies after the end of the burst before it.
An earlier marker is ignored entirely: its samples are not decoded, the
channel memory is neither read nor written for it, and the burst in progress
completes normally. A marker with ``sch_lane`` of 24 or more, or in a cycle
with ``smp_valid`` 0, is ignored in the same way.

4 Number formats
================

=====================  =========================================================
Quantity               Format
=====================  =========================================================
sample y               6-bit two's complement, -32 to 31
level L(c, p)          8-bit two's complement in quarter units of a sample
branch metric BM       8-bit unsigned, BM = min(255, floor((4y - L)^2 / 16))
path metric PM         10-bit unsigned, compared modulo 1024
pattern sum S          9-bit two's complement, sum of 8 samples
refined level          L' = L + floor((S - 2L + 4) / 8), always within 8 bits
=====================  =========================================================

A level L(c, p) is the expected sample, times four, when the current symbol
is c and the previous symbol p. Its index is k = 4c + p. A level set is 128
bits with level k in bits 8k + 7 to 8k.

The modular compare takes a as less than b when bit 9 of (a - b) mod 1024 is
1. This is exact because in a fully connected four-state trellis the path
metrics of one step spread by at most 255, so the candidates of one step
differ by at most 510. The refined level L' = floor((6L + S + 4) / 8) lies
between -128 and 126, so it needs no saturation. It equals
L + (mean - L)/4 rounded half up, with the mean S/2 in quarter units.

5 Level estimation
==================

At an accepted slot marker the estimator reads the source's cached level set
from the channel memory. It sums the preamble samples at positions 1 to 128
by pattern: the sample at position n is added to S(k) with
k = 4 D[n mod 16] + D[(n-1) mod 16]. Position 0 is not counted because its
predecessor is unknown. Each pattern occurs exactly 8 times. The refined
level of each pattern is computed from the cached level and S(k) as in
section 4, written back to the source's row and broadcast to every tile
with the burst's bank number.

Banks alternate 0, 1, 0, ... over accepted bursts, starting at 0 after reset.
Every window of a burst decodes with that burst's refined level set.

The refined levels are usable in all 32 engines within 8 cycles of the last
preamble sample (position 128) reaching ``smp_data``. Counting the edge that
loads that sample into the input register as edge 1:

==========  ====================================================
Edge        Register loaded
==========  ====================================================
1           input register
2           per-pattern partial sums of the cycle
3           pattern sums complete
4           refined levels
5           broadcast register at the top (``lv_valid`` to tiles)
6           tile input register ``lv_data``
7           level bank in the tile, usable by every engine
==========  ====================================================

The refined row is written to the channel memory after edge 4. An RTL
assertion holds edge 5 to exactly four edges after edge 1.

6 Detection
===========

6.1 Trellis
-----------

The trellis has four states, the current symbol. The transition from state p
to state c at step t, with window sample y(t), has branch metric
BM(t, c, p) = min(255, floor((4 y(t) - L(c, p))^2 / 16)).

For each window the engine runs 160 steps, t = 0 to 159:

* PM(-1, s) = 0 for every state s.
* For each state c, the candidates are
  cand(p) = (PM(t-1, p) + BM(t, c, p)) mod 1024 for p = 0 to 3. The decision
  d(t, c) is the p with the least candidate under the modular compare, the
  lowest-numbered p among equal ones. PM(t, c) = cand(d(t, c)).
* The survivor of state c holds 16 symbols. Entry 0 is d(t, c), the symbol at
  step t-1 on the best path into c, and entry i (1 to 15) is entry i-1 of the
  survivor of state d(t, c) after step t-1. Entry 15 is therefore the symbol
  at step t-16. Survivors are 0 before step 0.
* The best state b(t) is the state with the least PM(t, s) under the modular
  compare, the lowest-numbered among equal ones.
* The output of step t is o(t) = entry 15 of the survivor of state b(t) after
  step t. The best state is taken from the metrics of step t and paired with
  the survivors of the same step t.

o(t) is the decision on window sample t - 16. The core symbol m (0 to 127),
which is window sample m + 16, is o(m + 32). Steps 32 to 159 therefore emit
the 128 core symbols in order, and earlier steps emit nothing.

6.2 Result words
----------------

Core symbols are packed 32 to a 64-bit result word, oldest in bits 1:0.
Word j (0 to 3) of window w holds core symbols 32j to 32j + 31. A symbol is
the index of its PAM4 level, 0 the lowest.

6.3 Engine occupancy
--------------------

An engine accepts a new window start 168 cycles after its previous start at
the earliest, counted at the tile's ``ws_valid`` input. The top never sends a
start to an engine sooner (section 7.3).

7 Input aligner
===============

7.1 Packing and staging
-----------------------

The aligner registers the inputs (edge 1), tracks the burst positions of
each lane, and packs each window's samples into its 16 words. It stages up
to four windows whose words are still being written. Each staged window
writes its words, in order, into its tile's sample buffer at one word per
cycle, as soon as each is complete. A window's 160 samples arrive in about
6.7 cycles and take 16 cycles to write, and four consecutive windows go to
four different tiles, so four staging slots are enough at full input rate.
An RTL assertion checks that no staged sample is overwritten before it has
been written to its tile.

7.2 Sample buffer addressing
----------------------------

Each engine owns 32 words of its tile's 128-word buffer as two halves of
16 words. Window w uses half h = (w div 32) mod 2. Word k of window w is
written at address 32e + 16h + k of tile t, with bits 59:0 of the row
holding the word and bits 63:60 unused.

7.3 Window start
----------------

The aligner sends a window's start to its tile (``ws_valid``, ``ws_engine``,
``ws_half``, ``ws_bank``) in the first cycle that meets all of:

* the window's 16th word was written in an earlier cycle (its ``bw_en``
  cycle is over);
* the burst's levels were sent on ``lv_valid`` in an earlier cycle;
* the engine's last start was at least 168 cycles earlier.

A window therefore never reads an unwritten word, even across an idle gap in
``smp_valid``, and never copies a level bank that is about to be reloaded.
A start that is due while its engine is still busy waits in the aligner; the
window's words are already in the buffer, so staging is not held up. RTL
assertions in the aligner check that no start reaches an engine within 168
cycles of its previous start, and that the bank named by a start holds the
levels of the window's own burst. At most one start goes to each tile per
cycle, and the starts of one engine are sent in window order.

8 Tile
======

8.1 Function
------------

Each tile holds four engines, a 128 x 64 sample buffer with one write and one
read port, two level banks and the result selection. All tile ports are
registered at the tile's edge.

A ``lv_valid`` at the tile's input loads ``lv_data`` into bank ``lv_bank``
one cycle later. An engine that receives a start copies bank ``ws_bank``
into its own level register in the cycle after the start, fetches its
window's 16 words from buffer half ``ws_half`` through the shared read port,
and runs its 160 steps at one per cycle. An RTL assertion in the tile checks
that no bank is reloaded in the cycle in which an engine copies it.

8.2 Results
-----------

An engine offers each result word as soon as its 32 symbols are decided and
holds it for 32 cycles. The top grants each tile one result slot every
fourth cycle on ``rs_grant``. In the cycle after the tile registers a grant,
it sends at most one waiting word (``rs_valid``, ``rs_engine``, ``rs_word``,
``rs_data``). The order in which a tile's engines are served is free; the
reorder restores window order. A word that waited 16 cycles or less is never
lost, and at full rate no word waits longer.

9 Top units
===========

9.1 Output reorder
------------------

Reorder buffer 0 holds the words of tiles 0 to 3 and buffer 1 those of
tiles 4 to 7. Word j of window w (g = w mod 32) is written at address
16 (g div 8) + 4 (g mod 4) + j of the buffer of its tile's row, and sets that
address's written flag. The reader emits word j of window w when it has been
written and every earlier word of the stream has been emitted, then clears
the flag. ``dec_valid`` is high at most once per cycle. There is no
back-pressure from the FEC decoder. ``dec_first`` marks word 0 of a burst's
window 0, ``dec_last`` word 3 of its window N-1, and ``dec_source`` carries
the burst's source ID on every word.

A write to an address whose flag is still set would lose a word. An RTL
assertion checks that this never happens.

9.2 Channel memory
------------------

The channel memory is one 256 x 128 single-port SRAM, row s holding source
s's level set. It has no reset and no initial content: the host writes each
source's levels before that source's first burst, and a burst from a source
never written decodes with undefined levels.

The estimator owns the port from the accepted slot marker until its
write-back. A configuration write of a row waits while the estimator owns the
port and is performed after the write-back. When a configuration write and a
burst meet on one source, the burst decodes with levels refined from the row
as it was at the marker, and the configured row is what that source's next
burst reads. Two bursts of one source in a row see each other's write-back.

9.3 Configuration decoder and crossing
--------------------------------------

Packets arrive on the 32-bit valid/ready stream on ``fab_clk``. A word is
taken at each ``fab_clk`` edge at which ``cfg_valid`` and ``cfg_ready`` are
both 1. The first word of a packet is its header.

==========  ==========================  =====================================
Command     Header                      Data words
==========  ==========================  =====================================
0x01        bits 31:24 = 0x01,          none; bits 9:0 are the new
            bits 9:0 = value            ``payload_windows`` (0 is ignored)
0x02        bits 31:24 = 0x02,          four; word i carries levels 4i to
            bits 23:16 = source         4i+3, level 4i+b in bits 8b+7:8b
other       any                         none; the header is discarded
==========  ==========================  =====================================

Unused header bits are ignored. A 0x02 packet writes the whole row after its
fourth data word; a packet cut by ``fab_rst_n`` writes nothing.

Each register write or row write is handed to the core domain through a
four-phase request and acknowledge handshake with two-flop synchronizers. The
address and data holding registers have no reset and are loaded only while
the crossing is idle (request low and synchronized acknowledge low), and
``cfg_ready`` is low from the last word of a packet that hands over a
transfer (a 0x01 packet with a nonzero value, or the fourth data word of a
0x02 packet) until the crossing is idle again. A discarded packet hands over
nothing and leaves ``cfg_ready`` high. The core raises its acknowledge when
it takes a request and lowers it only after the write is done and the
request is low. A transfer cut by ``fab_rst_n`` is therefore performed
intact, since the holding registers are not reloaded before the core's
acknowledge falls, unless the core domain is in reset after the handover and
before the transfer is written, and ``fab_rst_n`` acts before the core domain
leaves that reset, in which case the transfer is not performed. A transfer
cut by ``core_rst_n`` is either written whole before the reset acts, or
performed after the core reset ends if the request is still high then, or not
performed at all. ``payload_windows`` returns to 8 with every core reset, even
when a write of it was performed just before.

``cfg_ready`` is 1 only while the fabric domain is out of reset, the core
domain is out of reset (as seen through a synchronizer), and the crossing is
idle or a packet is still being received. After ``fab_rst_n`` rises, the
first word is taken at the sixth rising edge of ``fab_clk`` counted from the
first at which the pin is sampled high (section 2.1), at the earliest.

Without a reset, the next word can be taken at the ninth ``fab_clk`` edge
after the word that hands over a transfer was taken, at the latest. When a
row write waits for the estimator, the bound is the later of that edge and
the sixth ``fab_clk`` edge after edge 4 of section 5, after which the
estimator writes back its refined row. After ``core_rst_n`` rises while the
fabric domain is out of reset and no transfer is pending, the first word can
be taken at the sixth ``fab_clk`` edge after the rise at the latest. In each
count, the first ``fab_clk`` edge after the edge or rise that it starts from
is edge 1.

10 Memories
===========

The design has eleven SRAM macros, each behind a wrapper. The platform's
Liberty views are typical-only, so the timing of paths through them is an
estimate with a 10% derate.

=========================  ======================  =====  =====  ===========================
Instance                   Macro                   Count  Level  Use
=========================  ======================  =====  =====  ===========================
``u_sample_buffer``        ``fakeregfile_128x64``  8      tile   2 halves x 16 words/engine
``u_channel_memory``       ``fakeram_256x128``     1      top    levels of 256 sources
``u_reorder_0``, ``_1``    ``fakeregfile_64x64``   2      top    64 result words each
=========================  ======================  =====  =====  ===========================

11 Throughput
=============

The 32 engines decode 32 x 128 / 168 = 24.4 core symbols per cycle against
24 arriving, since an engine takes a new window 168 cycles after its
previous start (section 6.3). This misses the requirement of 25.6 symbols
per cycle (32 x 128 / 160, one trellis step a cycle with no cycle between
windows), because of the 8 cycles between an engine's windows, and leaves a
margin of 1.7% over the arriving rate in place of 6.7%. The sustained workload sends one burst of at least 300
windows at full input rate and reports ``decoded_symbols_per_kcycle``,
1000 x 128 x 256 symbols over the cycles from the last output word of
window 31 to the last output word of window 287 of that burst. The goal is
at least 23,800.

12 Floorplan
============

12.1 Tile
---------

The tile is sized from its synthesis. In run r15, 25,927 cells with 3,878
flops take 3,718 um2 once every flop is counted at its scan size, and the
sample buffer adds 281 um2. The floorplan places them at 54% utilization,
which the clock tree, scan, hold buffers and repair raise by about four
points by the end of routing. That gives a core of 86.40 x 85.86 um inside a
die of 87.48 x 86.94 um (7,605.5 um2), which the routed tile of run r15 fills
to 57.9%. The plan's 77 um assumed 3,400 um2 of cells and about 3,200 flops.
The extra flops are the level registers: the 128-bit input register, two
banks and one 128-bit copy in each engine.

The sample buffer stands at the middle of the west edge in orientation MY,
so that its pins, which lie on its left edge, face the engines. The four
engines fill the four quadrants east of it (engine 0 south-west, 1
north-west, 2 south-east, 3 north-east), each fenced to its quadrant for
global placement, with 10 um channels between the quadrants for the read
arbiter, the level banks and the result selection. Each engine's
path-metric and survivor registers are fixed in bit-ordered columns at the
centre of its quadrant before global placement (section 12.5).

The tile's pins sit on the edges that its data flow gives them: the buffer
write and window start ports on the west edge, the level broadcast, reset and
scan ports on the south edge with ``core_clk`` at its centre, and the result
ports on the east edge. The tile routes on M1 to M5 only.

12.2 Top
--------

The top places the eight tiles in two rows of four, all in orientation R0.
Each tile pitch is the tile's size plus a channel of at least 10 um, rounded
up to the tile grid of 0.432 um across and 2.16 um up, so that the tiles'
pins meet the top's tracks, and the strips round the tile array are rounded
up in the same way. The table gives the outline of run r19. Runs r16 to r18
had a west strip of 25.056 um (die 430.704 um wide), in which the aligner's
buses overflowed the vertical tracks on global routes (section 12.3).

====================================  ==================================
Item                                  Size
====================================  ==================================
Die                                   439.776 x 224.640 um (98,791 um2)
Tile                                  87.480 x 86.940 um
Channel between tile columns          10.152 um
Channel between tile rows             10.260 um
West strip                            34.128 um
South strip                           30.240 um
East strip                            25.272 um
North strip                           10.260 um
====================================  ==================================

The west strip holds the aligner, the south strip the estimator, the reset
control and the configuration decoder, and the east strip the channel memory
and the two reorder buffers with their control. The channel memory stands
upright (R0, pins facing west) at the south end of the east strip, because a
FinFET memory cannot be turned by 90 degrees, and the reorder buffers stand
above it, one beside each tile row, also with their pins facing west. Macros
take only the orientations R0, R180, MX and MY. Top-level signals cross the
tiles on M6 and M7.

The ports sit in groups on the edges that face their neighbours, as the table
gives them in fractions of each edge from its west or south end.
``core_clk`` enters at the centre of the south edge, in the channel between
the second and third tile columns.

=====  ============  =====================================================
Edge   Span          Ports
=====  ============  =====================================================
west   0.06 to 0.54  ``smp_valid``, ``smp_data``
east   0.58 to 0.68  ``dec_valid``, ``dec_first``, ``dec_last``,
                     ``dec_source``, ``dec_data``
south  0.04 to 0.24  ``sch_slot``, ``sch_lane``, ``sch_source``
south  0.26 to 0.46  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
south  0.48 to 0.54  ``core_rst_n``, ``fab_rst_n``, ``fab_clk``
south  0.56 to 0.76  ``cfg_valid``, ``cfg_data``, ``cfg_ready``
=====  ============  =====================================================

The sample pins thus face the aligner's region from its south end upwards,
and the decoded symbols leave between the two reorder buffers.

12.3 Unit regions
-----------------

Each top unit is fenced for global placement into the strip that its data
flow gives it. The fences guide global placement only and are lifted after
it. Synthesis keeps the aligner, the estimator and the reorder as modules,
so that every one of their cells carries the unit's name and the mapper
shares no gate between units. With the design flattened, the mapper shared
gates between the aligner and the reorder, and the fenced placement then
sent reorder paths across the die and back. The configuration unit, the
channel memory's control and the reset control are flattened. Their flops
keep the unit's name, and each of their other cells joins the unit that
reaches it first in a breadth-first walk over nets of at most 16 pins, and
then over nets of any size. Cells that reach no unit, such as tie cells at
tile pins, join the reset control.

A region starts at its anchor and grows along its strip in steps of
0.54 um, from 5.4 um, until it holds its unit's cell area at 50% density.
Across the strip it spans the strip's width, less the keep-out of any macro
that it meets. The fenced placement runs on a copy of the design without the
macros, their keep-outs and the tap cells, because the placer counted every
fixed object against each fence's free area and left no fence any room.

The west strip is wider than the east one because the aligner's shifters and
staging slots carry buses of 144 to 288 bits along it. At 25 um its vertical
tracks overflowed on global routes in run r18, and the router's detours gave
nets inside the aligner up to seven times their placement capacitance.

The table gives the regions of run r19 in um, with their corners measured
from the die's south-west corner.

========================  =====  ================================  ===============  ================  ================
Unit                      Strip  Anchor                            Lower left       Upper right       Size (um)
========================  =====  ================================  ===============  ================  ================
``u_input_aligner``       west   south-west corner                 1.080, 1.080     33.588, 120.420   32.508 x 119.340
``u_preamble_estimator``  south  west end, beside the aligner      33.588, 1.080    92.448, 29.700    58.860 x 28.620
``u_reset_control``       south  centred at 0.51, at reset pins    225.431, 1.080   230.831, 29.700   5.400 x 28.620
``u_config_unit``         south  centred at 0.66, at its pins      278.869, 1.080   291.829, 29.700   12.960 x 28.620
``u_channel_memory``      east   south end, beside the memory      415.044, 1.080   419.688, 46.440   4.644 x 45.360
``u_output_reorder``      east   centred at 0.63, between buffers  415.044, 99.392  428.328, 183.092  13.284 x 83.700
========================  =====  ================================  ===============  ================  ================

The anchors at 0.51, 0.66 and 0.63 are fractions of the strip's length from
its west or south end. The region of ``u_channel_memory`` holds the memory's
control, and that of ``u_reset_control`` the reset synchronizers and the
cells that reach no other unit. Each copy of the core reset joins the unit
that holds most of the cells that it drives, so that it stands beside the
logic that it resets (section 2.1). The tile reset flops drive only tile
pins and join a unit by the walk.

12.4 Cells of the top
---------------------

The plan gave the top about 16,000 cells, and synthesis gives it about
26,000. The table gives the count per unit in the hierarchical statistics of
run r18's synthesis. The aligner, the estimator and the reorder are counted
as their modules. The top module's own cells hold the configuration unit,
the channel memory's control, the reset control and the glue between the
units. Macros are not counted.

=====================  ==============  =====
Unit                   Standard cells  Flops
=====================  ==============  =====
Input aligner          11,866          3,887
Preamble estimator     7,226           667
Output reorder         4,696           714
Top module's own       2,257           591
Total                  26,045          5,859
=====================  ==============  =====

The aligner is larger than planned because of its staging, and holds 3,887
of the top's 5,859 flops. Its four staging slots keep 120 six-bit samples
each (2,880 flops) and a 60-bit word register each, and with the input
register and the previous input word of 144 bits each they make 3,408 of
those flops and feed the multiplexers that pack the samples into words.

12.5 Bit slices
---------------

Each engine's path-metric and survivor registers stand in four columns at
the centre of the engine's placement fence, one column for each trellis
state. The slicing script places them in stage ``tile-slices``, after the
flops have been swapped for their scan twins and before global placement.

The script finds each register by its instance name in the tile's database.
Synthesis keeps the engine as a module, which gives each register the
engine's instance name (``u_engine_0`` to ``u_engine_3``), and names each
flop after its register and its bit in the packed array with the suffix
``_reg`` (``u_engine_2/path_metric[13]_reg``). Bit b of the path metric of
state s is ``path_metric[10s + b]``, and bit k of its survivor is
``survivor[32s + k]``, in which survivor entry i (section 6.1) takes bits
2i and 2i + 1. The number of states (4), metric bits (10) and survivor bits
(32) come from the tile's settings. The script looks up each name in turn
and stops with an error that names the register when one is not found, and
also when an engine has no placement fence. It does not count the engine's
registers. A register beyond these indices is therefore left to global
placement and is only found by the layout check after routing.

The table gives the rows of the column of state s, counted from its bottom
row r = 0, and the number of registers.

==========  ==============================  ==========  ==========  ========
Rows        Register                        Per column  Per engine  Per tile
==========  ==============================  ==========  ==========  ========
0 to 9      ``path_metric[10s + r]``        10          40          160
10 to 41    ``survivor[32s + r - 10]``      32          128         512
==========  ==============================  ==========  ==========  ========

Metric bit 0 is therefore lowest, and the survivor's entry 0 lies just
above the metric bits, with the low bit of each entry first. An engine
has 168 registers in four columns, and the tile 672 in 16.

The fence is the placement region that the floorplan stage creates for the
engine's quadrant under the engine's instance name, and the columns are
centred on the middle of its box in both directions. State 0 is the
westmost column. The columns stand at a pitch of the cell width of the
engine's ``path_metric[0]`` register plus 1.62 um. Each column's west edge
is rounded down to the site grid. Where the column's 42 rows would leave
the core rows or overlap a cell already placed, such as the sample buffer,
a tap cell or an earlier column, it is moved east by one site at a time, by
at most 40 sites, and the stage stops with an error when no free place is
found. The four columns of an engine share their bottom row, which is
chosen so that the 42 rows are centred on the fence's middle to the nearest
row. Each register takes the orientation of its row and the placement
status FIRM, under which the placers do not move it.

The script writes the sites to ``slice_sites.txt`` in the stage's folder,
one line per register in the order of engine, state and row. Each line
gives the instance name as the database holds it, with the brackets
escaped, the x and y of the register's location in um to three decimals,
and its orientation. The tile's placement report (``make tile-report``)
reads the file back and fails when a register is missing from the placed
tile, lies more than 0.0005 um from its site or has another orientation.

After routing, the layout check (``make check-layout``) compares the tile of
the final stage with the same file. The table gives its judgements. Each
prints an ``ok`` or ``FAIL`` line with the number of registers that passed
and, on a failure, the first register concerned with its actual and
scripted values. The check exits with an error when any judgement fails.

===============  ==============================================================
Judgement        Fails when
===============  ==============================================================
Sites            the file does not hold 672 sites (4 engines of 168), or a line
                 is not a name, x, y and orientation
Present          a listed register is not in the routed tile
Location         a register's location differs from its site in database units
Orientation      a register's orientation differs from its site's
Fixed            a register's status is neither FIRM nor LOCKED
Unlisted         an engine holds a ``path_metric`` or ``survivor`` register
                 that the file does not list
===============  ==============================================================

The add-compare-select loop runs from the path-metric registers back to
them and must meet setup at SS in mode ``func``. The flat timing check
(``make check-flat-timing``) judges it in sta on both routed netlists with
every tile's extracted parasitics. It requires 1,280 path-metric registers,
40 in each of the 32 engines, and a worst setup slack of zero or more from
those registers to them, and writes the loop's worst paths beside its
result. The tile's placement report gives the loop's slack on placement
estimates, and the tile's final stage lists its worst paths at SS, but
neither of them judges it.

13 Clock, power and cells
=========================

The core clock enters at the south centre. Its tree must reach every flop and
SRAM within 595 ps at SS with at most 100 ps of skew, counted flat through
the tiles with the 5% late derate. With that derate, a nominal insertion of
566 ps is the most that stays under the cap (566 x 1.05 = 594 ps). The budget
is split as at most 240 ps from a tile's clock pin to its latest flop, with
at most 25 ps of skew inside the tile, and at most 300 ps from the clock port
to a tile's clock pin. The top balances its own flops and SRAMs to the tiles'
internal latency within about 50 ps of nominal skew, because OCV alone adds
about 45 ps between a top flop and a tile flop.

The flow builds each level's tree with the SRAM clock pins taken off the
builder's list and hung afterwards on the register tree, because the builder
would otherwise give the SRAMs a shorter tree of their own. In the tile the
sample buffer gets a buffer of its own beside its pins, fed from the net
that feeds the nearest leaf buffer, because its two clock pins load a leaf
about ten times more than a flop. The top's three SRAMs get the same, fed
beside the nearest leaf buffer of the units' trees.

The top's clock is built in groups, because its own flops lie in the units'
regions round the tiles, and one tree over all the strips reached them up to
190 ps apart. The clock port drives one root buffer for each group:

* the eight tile clock pins, through a hand-built trunk (a root between the
  tile rows, one buffer for each row and one for each pair of tiles, in the
  channels beside the pins),
* each top unit of section 12.3, with a tree of its own from the builder
  over the flops that the floorplan gave that unit,
* the clock gates, on a net of their own, with the gated trees that the
  builder grows below them.

The units' root buffers stand at the clock pin. The builder is given at most
24 flops within 30 um for each leaf buffer, but it formed the same leaves at
50 um and at 30 um, one of them with a flop 46 um from its buffer (runs r23
and r24), so the ECO stage moves every sink farther than 30 um from its leaf
buffer to the nearest leaf buffer of the same tree. A tile's pin counts with the
middle of its internal latency, the late arrivals at its flops and SRAMs
under the tile's own constraints (derate included, clock pin driven), which
the views' stage measures beside the models. The slow model's clock-tree
paths give about 30 ps less, because they carry neither (run r23). The
clock gates' group counts with the flops behind its gates. Delay buffers are then placed ahead of each
group's root until the mean late arrival of its sinks is within half a
buffer delay of the latest group's, 60 at most.

Every group is balanced once more on the global routes, because the router
takes the south row's trunk round the crowded south strip and the aligner's
gated subtrees apart, which the placement estimate does not see. On run
r19's global routes the tile pairs' means lay within 9 ps, the flops behind
the aligner's 21 clock gates spread over 96 ps while each gate's own flops
lay within a few ps, and the reorder's flops were 40 ps earlier than the
rest. Each tile pair, each top unit and each clock gate is then a group of
its own, and all are delayed to one target. A delay buffer can only make a
group later, so the target is chosen between the earliest and the latest
group mean as the one that leaves the least flat skew, the latest late
arrival less the earliest early arrival with the 5% derate, counting each
group's earliest and latest sink and, for a tile pair, the tile's internal
latency range. Delay buffers go ahead of each early group's root until its
mean is within half a buffer delay of the target, and the groups are passed
over again until none takes a buffer, since a buffer ahead of one gate
unloads the net that feeds its neighbours. Balancing the gates at the clock
stage as well lifted every group's target and cost 28 ps of setup at global
routing. Before this balance, clock buffers whose sinks see more than 65 ps
of slew at SS on the global routes are sized up one step, which keeps the
60 ps clock slew limit at TT.

The ECO stage balances the same groups a third time on the extracted wires,
before any timing repair, because in run r23 every group's extracted mean
came 15 to 67 ps earlier than on the global routes, the south row's tile
pairs most. After that balance the SPEF is read without the nets that fed
the delayed roots, which keep placement estimates like every net that the
ECO changes.

A balance only adds delay, so a group that one stage leaves late stays
late. The clock stage delays the shortest trees by the most, and in runs
r24 and r25 it overshot on them: the configuration decoder's group went
from about 224 ps to 505 ps against a target near 477 ps, and the reset
synchronizers' from 152 ps to 496 ps. On run r24's extracted wires after the
ECO those groups and the reorder's SRAM clocks were still the latest, and
the flat skew was 117.1 ps against 100 ps (*portree-mlse integration notes*,
section 3).

Clock gates sit behind the ``clock_gate`` wrapper: two per engine (its
pipeline and its level register), one per level bank, and in the aligner
one per staging storage block and one for the previous input word. The
fabric clock drives only the configuration decoder.

The tile's grid is M1 and M2 rails and M5 straps, which are its supply pins,
with M5 straps over the sample buffer's M4 rails. The top adds M6 and M7
straps, which land on the tiles' M5, and an M8 and M9 mesh fed at bumps of
each rail on a 50 um grid. The 3% static IR budget is split as 1% inside a
tile and 2% at the top, because the drops add. Each SRAM counts 2.0 mW.

Each bump is a 16 um pad over one M9 strap of its rail, at a crossing with
an M8 strap of that rail. Each rail's rows of bumps are centred on the die,
as many as fit with every pad on its strap, and the VSS bumps stand half a
pitch (25 um) east of the VDD bumps, so that the pads of the two rails
interleave.
The sign-off power sources of a bump are points 2 um apart along the strap
under its pad, which the power grid stage lists and
``make top-power-sources`` writes into the top's sign-off configuration.

The mesh straps are 1.6 um wide on a 5 um pitch, so that ten straps of
each rail lie between two bumps. Over the top's SRAMs the M5 straps are
0.312 um wide on a 0.96 um pitch, against 0.12 um on 2.976 um elsewhere,
because an SRAM draws its current through M4 rails only 0.096 um wide to
the nearest M5 vias.

Cells are LVT, with SLVT only where a path needs it and at most 25% of each
level's cells. The ECO stage on the routed database swaps the LVT cells of
each path that misses setup by its margin to SLVT, and those of each path
that misses hold to RVT where the cell's setup slack is at least 60 ps.
Cells of the three threshold voltages share outline and pins, so a swap
keeps the wires, and only what the swaps leave is repaired with buffers,
which need detailed routing again. Clock-tree cells, clock gates and
latches keep their cells. The kit's RVT half-adder, XOR and XNOR views have
other arcs at FF than at SS, so those cells are never swapped to RVT.

The design-rule repair works on estimated wires and cannot see a net whose
routed wire is much longer than its pins' distance. Before any other
change, the ECO stage therefore takes every input pin over the slew limit
on the extracted wires. A pin of a constant net gets a tie cell of its own
at the pin, and the other pins of one net share a new buffer placed
halfway between the driver and their centre. In run r24 this found the
tiles' constant ``ws_engine[2]`` pins, fed across the die through a buffer
at up to 1,252 ps at SS, and 17 other nets, most in the reorder and the aligner, at up
to 371 ps. Since commit a18790c the floorplan removes the buffers that
synthesis places after a tie cell, so that the global-route stage gives
each constant load a tie cell of its own.

The ECO stage routes only after all its changes, and only the nets that
it changed lose their wires. The router can stop on a pin without an
access point (DRT-1231) on a net that the ECO did not touch. The stage
then removes every signal wire and routes the design again from the
global routes, with the routing stage's script, in a session of its own.
In run r25 a second routing in the stopped session counted the stopped
routing's 1,657 markers in every iteration, although its wires came out
the same as in a session of its own. A pin that was
under the slew step's threshold on the first routing can go over the limit
on the second, as two of the reorder's pins did in run r25.

14 Scan
=======

Every functional flop is a scan flop, except the reset synchronizers and
their delay stages. Each tile has three chains of about 1,293 flops
(``scan_in[2:0]``, ``scan_out[2:0]``), each brought to its own top-level scan
port, and the top's own flops form four more chains, so the top has 28. Clock
gates take ``scan_en`` as test enable. No chain ends on a synchronizer's
first stage.

The chains are stitched after placement. A tile's chains, and the top's
chain of the fabric domain, snake through the placed flops by rows. The
top's core-domain flops are stitched one clock group after another, a
group being the flops behind one clock gate or on one unit's ungated tree.
Each group snakes through strips whose height keeps the path through its
flops short, the nearest group follows, and the sequence is then cut into
three chains of equal length. In run r24, stitched by place alone, 3,028
of the aligner's 3,884 scan hops joined two clock groups, and the clock
stage's hold repair for the shift mode placed 1.9 buffers on such a hop
against 0.24 on a hop within one group (probe x12: 1,920 hold buffers at
the clock stage against 6,048). ASAP7's scan flop has only an inverted output, so each chain
inverts at every stage, which the scan shift simulation accounts for.
