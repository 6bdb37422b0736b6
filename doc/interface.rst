.. ===========================================================================
.. interface.rst: ports, protocols and outcomes at the ports
.. ===========================================================================

==========================
portree-mlse interface
==========================

1 Overview
==========

This document gives everything that can be seen at the ports of
``portree_mlse`` and of its hardened partition ``mlse_tile``. The function
behind the ports (framing, trellis, refinement) is in the *portree-mlse
detector* specification, which this document cites by section.

2 Top-level ports
=================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
Budgets count from the mean clock arrival at the design's own registers.

=================  =====  =====  ==========  ===========  ==========================================
Port               Dir    Width  Clock       Budget       Function
=================  =====  =====  ==========  ===========  ==========================================
``core_clk``       in     1                               core clock, 1.107 GHz
``fab_clk``        in     1                               fabric clock, 400 MHz, asynchronous
``core_rst_n``     in     1      async                    core domain reset, active low
``fab_rst_n``      in     1      async                    fabric domain reset, active low
``smp_valid``      in     1      core_clk    360 ps in    the cycle carries 24 samples
``smp_data``       in     144    core_clk    360 ps in    lane l in bits 6l+5:6l, lane 0 oldest
``sch_slot``       in     1      core_clk    450 ps in    slot marker
``sch_lane``       in     5      core_clk    450 ps in    lane of preamble position 0
``sch_source``     in     8      core_clk    450 ps in    source ID of the burst
``dec_valid``      out    1      core_clk    360 ps out   a result word is on ``dec_data``
``dec_first``      out    1      core_clk    360 ps out   first word of a burst's payload
``dec_last``       out    1      core_clk    360 ps out   last word of a burst's payload
``dec_source``     out    8      core_clk    360 ps out   source ID of the word's burst
``dec_data``       out    64     core_clk    360 ps out   32 symbols, oldest in bits 1:0
``cfg_valid``      in     1      fab_clk     1.25 ns in   configuration word offered
``cfg_data``       in     32     fab_clk     1.25 ns in   configuration word
``cfg_ready``      out    1      fab_clk     1.25 ns out  configuration word can be taken
``scan_en``        in     1      both        3.0 ns in    scan shift enable (``shift`` only)
``scan_mode``      in     1      both        3.0 ns in    test mode, bypasses reset synchronizers
``scan_in``        in     28     both        3.0 ns in    scan chain inputs
``scan_out``       out    28     both        3.0 ns out   scan chain outputs, 0 unless ``scan_mode``
=================  =====  =====  ==========  ===========  ==========================================

The samples, scheduler, decoded symbols and scan ports sit on the west, south,
east and south edges, and the clocks, resets and configuration port on the
south edge.

3 Sample and scheduler inputs
=============================

``smp_data`` and the scheduler ports are sampled at every rising edge of
``core_clk``. A cycle with ``smp_valid`` 0 carries no samples, and the
scheduler ports are then ignored. There is no back-pressure: every valid
cycle is taken. ``sch_slot`` marks the cycle whose ``smp_data`` holds
preamble position 0 on lane ``sch_lane``. A marker is ignored when it comes
before the end of the previous burst, when ``sch_lane`` is 24 or more, or
while the core domain is in reset (specification, section 3.4).

The host must keep at least 16 tail symbols after each burst's payload before
the next marker. Symbols between bursts are ignored.

4 Decoded symbol output
=======================

``dec_valid`` is high for one cycle per result word, at most one word per
cycle. Words are emitted in stream order: every word of window w before any
word of window w+1, and words 0 to 3 of a window in order. A burst with N
payload windows gives 4N words. ``dec_first`` is 1 on its first word and
``dec_last`` on its last, and ``dec_source`` carries its source ID on every
word. While ``dec_valid`` is 0, ``dec_first`` and ``dec_last`` are 0, and
``dec_source`` and ``dec_data`` hold the values of the last word emitted (0
from the edge at which a core reset acts). There is no back-pressure.

Across a core reset, a burst that was in progress emits a prefix of its
words before the reset acts and none after it.

Each word of window w is emitted within 260 cycles of the last sample of
window w reaching ``smp_data``, at any input rate. During a long burst at
full input rate ``dec_valid`` is high on average for 24 of every 32 cycles.

5 Configuration port
====================

5.1 Handshake
-------------

A word is taken at each rising edge of ``fab_clk`` at which ``cfg_valid`` and
``cfg_ready`` are both 1. ``cfg_data`` must be stable while ``cfg_valid`` is
1. ``cfg_ready`` is a registered output and may fall while ``cfg_valid`` is
high, in which case the word waits. A packet's words may be spread out with
``cfg_valid`` low between them.

5.2 Packets
-----------

The packet format, the command codes and the outcome of each are given in
section 9.3 of the specification. In short, 0x01 writes ``payload_windows``
and 0x02 writes one source's level row.

5.3 Timing of a configuration write
-----------------------------------

A ``payload_windows`` write is in force for every slot marker that reaches
the input register from the 12th ``core_clk`` edge after the ``fab_clk``
edge that takes the header. A marker sooner than that sees the old or the
new value. A row write is in force for every burst whose marker comes from
the 16th ``core_clk`` edge after the ``fab_clk`` edge that takes the fourth
data word, unless the estimator holds the channel memory then, in which case
it is in force after that burst's write-back (section 6).

6 Requests that meet on one resource
====================================

The table gives the outcome wherever two requests can meet on one address
or resource.

=====================  ==================================  ===============================================
Resource               Requests that can meet              Outcome
=====================  ==================================  ===============================================
channel memory         estimator read or write-back        the estimator goes first; the configuration
                       against a configuration row write   write is performed after the write-back, so the
                                                           burst is refined from the old row and the
                                                           configured row stands for later bursts
channel memory         two bursts of one source            the second burst's read sees the first
                                                           burst's write-back
sample buffer          aligner write of window w+32        never the same half: window w+32 uses the
                       against engine read of window w     other half of the engine's 32 words
sample buffer          aligner write and engine read of    cannot meet: a start waits until the
                       one window                          window's 16th word was written
level bank             broadcast of burst k+2 against an   the start of a window waits until its own
                       engine copy for burst k             burst's broadcast, and the bank of a burst
                                                           is reloaded only two bursts later; an RTL
                                                           assertion checks that no copy meets a reload
reorder buffer write   four tiles of one row               each tile is granted one cycle in four, so
port                                                       the row's buffer takes one word per cycle
reorder buffer         write of window w+32 against        the word of window w is emitted before
address                unread word of window w             window w+32 is decoded; an RTL assertion
                                                           checks that no write meets an unread word
tile result slot       words of several engines of one     the order of service is free; the reorder
                       tile                                restores stream order
crossing               a configuration packet and either   a cut packet writes nothing; a transfer
                       reset                               already handed over completes intact or is
                                                           not performed (specification, section 9.3)
=====================  ==================================  ===============================================

7 Tile ports
============

7.1 Ports
---------

``mlse_tile`` has one clock, ``core_clk``, and no asynchronous input. Every
functional input is captured in an input register at the tile's edge, and
every functional output comes straight from a register, so each crossing
between the top and a tile has one flop at each end. The table gives each
port with the die edge that it sits on and the value that its register takes
in reset ("none" for a register without reset).

===============  =====  =====  ====  ======  =========================================================
Port             Dir    Width  Edge  Reset   Function
===============  =====  =====  ====  ======  =========================================================
``core_clk``     in     1      S             core clock
``rst_n``        in     1      S     none    synchronous reset, active low, from a top flop
``bw_en``        in     1      W     0       sample buffer write
``bw_addr``      in     7      W     none    32e + 16h + k (engine, half, word), loaded with ``bw_en``
``bw_data``      in     60     W     none    10 samples, sample 10k in bits 5:0, loaded with ``bw_en``
``ws_valid``     in     1      W     0       window start
``ws_engine``    in     3      W     0       engine of the start, 0 to 3 (4 to 7 start no engine)
``ws_half``      in     1      W     0       buffer half of the window
``ws_bank``      in     1      W     0       level bank of the window's burst
``lv_valid``     in     1      S     0       level set broadcast
``lv_bank``      in     1      S     0       bank to load
``lv_data``      in     128    S     none    level k = 4c + p in bits 8k+7:8k, loaded with ``lv_valid``
``rs_grant``     in     1      E     0       the tile may send one result word
``rs_valid``     out    1      E     0       a result word is on ``rs_data``
``rs_engine``    out    3      E     0       engine of the word
``rs_word``      out    2      E     0       word j (0 to 3) of the engine's window
``rs_data``      out    64     E     none    32 symbols, oldest in bits 1:0
``scan_en``      in     1      S             scan shift enable and clock gate test enable
``scan_in``      in     3      S             scan chain inputs
``scan_out``     out    3      S             scan chain outputs
===============  =====  =====  ====  ======  =========================================================

``scan_en`` must be 0 in functional operation, because it opens every clock
gate. ``scan_out`` is 0 in the RTL, where the chains do not yet exist, and
carries the last flop of each chain in the netlist. It has no function in
``func``, where the top gates it off.

7.2 Cycles
----------

Cycle n is the clock period that ends with rising edge n of ``core_clk``. An
input driven in cycle n is sampled at edge n, and an output loaded at edge n
is valid throughout cycle n+1. All timing below counts in these cycles. The
input register takes ``bw_en``, ``ws_valid``, ``lv_valid`` and ``rs_grant``
in every cycle that follows a cycle with ``rst_n`` high, and clears them
otherwise (section 7.6). A start is a taken ``ws_valid`` that names engine 0
to 3, and an engine started in cycle s is one whose ``ws_valid`` is in cycle
s. The engines and the selection of result words act one edge after the
input register.

7.3 Sample buffer and read port
-------------------------------

A ``bw_en`` in cycle n writes ``bw_data`` at ``bw_addr`` at edge n+1. Engine
e reads word k of its window from address 32e + 16h + k, where h is the
window's ``ws_half``. The buffer has no reset and keeps its words through a
reset.

The four engines share the buffer's one read port, which serves one read in
each cycle. In a cycle in which several engines ask, the port serves the first
of them in the order p, p+1, p+2, p+3 (modulo 4), where p is the engine
after the one served last, and 0 after a reset. An engine that is not served
asks again in the next cycle, so it waits at most three cycles. The word is
read at the edge after the cycle in which the engine is served.

An engine started in cycle s asks for word 0 from cycle s+2. If it is served
in cycle s+2+d, it asks for word k (1 to 15) from cycle s-3+d+10k. The wait d
of the first read (0 to 3) moves every result word of the window by d
cycles. A later read keeps the samples flowing if it is served within five
cycles of asking, and it waits at most three, so it never moves a result. The
order of the port therefore shows at the ports of the tile through the cycle
of each window's result words. For example, when engine 1 asks for its first
word in a cycle in which engines 0 and 3 ask for later words, and engine 3
was served last, the port serves engine 0 in that cycle, then engine 1 and
then engine 3, and each word of engine 1's window is ready one cycle later
than with no other read.

7.4 Level banks
---------------

The tile has two level banks and a level input register in front of them.
The level input register takes ``lv_data`` in every cycle with ``lv_valid``
high, in reset too, and has no reset. A ``lv_valid`` in cycle n that the input
register takes loads the level input register into bank ``lv_bank`` at edge
n+1. An engine started in cycle s copies bank ``ws_bank`` into its own level
register at edge s+1 and decodes the whole window with that copy. A load
from a ``lv_valid`` in cycle s-1 or earlier is therefore in the copy, and a
load from a ``lv_valid`` in cycle s+1 or later is not.

At every reset edge both banks load the level input register. After a reset
both banks therefore hold the ``lv_data`` of the last cycle with ``lv_valid``
high up to the last cycle with ``rst_n`` low. A ``lv_valid`` in the cycle
after the reset is not taken into a bank, but its ``lv_data`` stays in the
level input register, which the next reset loads into both banks. A start
may name a bank that no broadcast has loaded since the reset, and then
decodes with these levels. The top never does this (section 6), and a bank
holds no defined value before the first ``lv_valid`` after power-up.

7.5 Results
-----------

Word j (0 to 3) of the window of an engine started in cycle s, whose first
read waited d cycles, is ready from cycle R = s+75+d+32j. A ``rs_grant`` in
cycle R-1 or later can send it. The engine replaces it with its next word
after cycle R+30, so a word that no grant up to cycle R+29 has sent is lost.
Word 3 is held until the engine's next window has its word 0 ready.

A taken ``rs_grant`` in cycle c sends the first word that is ready in cycle
c+1, in the order q, q+1, q+2, q+3 (modulo 4), where q is the engine after
the one whose word was sent last, and 0 after a reset. The word is on
``rs_valid``, ``rs_engine``, ``rs_word`` and ``rs_data`` in cycle c+2, so
``rs_valid`` comes exactly two cycles after its ``rs_grant``, with at most
one word for each grant. A grant that finds no word ready sends nothing.

In a cycle with ``rs_valid`` low, ``rs_engine``, ``rs_word`` and ``rs_data``
keep the values of the last word sent. A reset sets ``rs_engine`` and
``rs_word`` to 0 with ``rs_valid``. ``rs_data`` has no reset and keeps its
value through a reset, with one exception. A ``rs_grant`` in the first cycle
of ``rst_n`` low still selects a word at the first reset edge, and that
word's data then appears on ``rs_data`` with ``rs_valid`` low. The word is
not sent. After power-up ``rs_data`` is undefined until the first word.

7.6 Reset
---------

One cycle of ``rst_n`` low is a complete reset. If ``rst_n`` is low in cycles
a to b, the edges a+1 to b+1 are reset edges. The table gives what a reset
does at the ports.

=====================================================  ========================================================
Item                                                   In reset
=====================================================  ========================================================
``rs_valid``, ``rs_engine``, ``rs_word``               0 in cycles a+2 to b+2
``rs_data``                                            kept, except as in section 7.5
``ws_valid``, ``bw_en``, ``lv_valid``, ``rs_grant``    ignored in cycles a+1 to b+1, taken again from cycle b+2
a start in cycle a or a-1                              lost, or ended at edge a+1 with no result
a ``bw_en`` in cycle a                                 written at edge a+1
windows in progress                                    ended at edge a+1, and their words not yet sent dropped
read port and result pointers                          0
level banks                                            both loaded from the level input register at every reset
                                                       edge (section 7.4)
sample buffer                                          kept
=====================================================  ========================================================

A reset ends every window, so a start after a reset needs no spacing from a
start before it.

7.7 Rules for the inputs
------------------------

The outcomes above hold when the inputs keep these rules, which the top
keeps (specification, sections 7.3 and 8).

* A start on an engine comes at least 168 cycles after the previous start
  on that engine since the last reset.
* A window's 16 words are written in cycle s-1 at the latest, and are not
  written again before they are read, which is by cycle s+154.
* The bank named by a start is not loaded by a ``lv_valid`` in the same
  cycle. An RTL assertion checks this.
* Each word ready from cycle R is sent by a ``rs_grant`` in cycles R-1 to
  R+29. A ``rs_grant`` in at least one of every four cycles is enough, and
  every word is then on the ports by cycle R+16. An RTL assertion checks
  that no word is replaced before it is sent.
* ``scan_en`` is 0.

7.8 Requests that meet in the tile
----------------------------------

The table gives the outcome wherever two requests meet on one resource of
the tile.

================  ================================  =============================================
Resource          Requests that can meet            Outcome
================  ================================  =============================================
buffer read port  reads of several engines in one   round robin from the engine after the one
                  cycle                             served last (section 7.3), and a first read's
                                                    wait moves that window's result words
buffer word       a write and a read of one word    not allowed (section 7.7), and the top writes
                                                    the other half of the engine's 32 words
result selection  ready words of several engines    round robin from the engine after the one
                                                    whose word was sent last (section 7.5)
level bank        a load and a copy in one cycle    not allowed (section 7.7)
level bank        a load in the cycle after a copy  the copy holds the bank's earlier levels
level bank        a reset and a load                both banks take the level input register at
                                                    every reset edge (section 7.4)
================  ================================  =============================================
