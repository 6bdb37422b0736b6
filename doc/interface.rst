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
after a core reset). There is no back-pressure.

Across a core reset, a burst that was in progress emits a prefix of its
words before the reset acts and none after it.

Each word of window w is emitted within 260 cycles of the last sample of
window w reaching ``smp_data``, at full input rate. During a long burst at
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
the input register at least 12 ``core_clk`` cycles after the header was
taken. A marker sooner than that sees the old or the new value. A row write
is in force for every burst whose marker comes at least 16 ``core_clk``
cycles after the fourth data word was taken, unless the estimator holds the
channel memory then, in which case it is in force after that burst's
write-back (section 6).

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

Every port of ``mlse_tile`` is registered inside the tile, so that each
crossing between the top and a tile has one flop at each end. The tile has
one clock, ``core_clk``, and no asynchronous input.

===============  =====  =====  ====  ========================================================
Port             Dir    Width  Edge  Function
===============  =====  =====  ====  ========================================================
``core_clk``     in     1      S     core clock
``rst_n``        in     1      S     synchronous reset, active low, from a top flop
``bw_en``        in     1      W     sample buffer write
``bw_addr``      in     7      W     32e + 16h + k: engine, half, word
``bw_data``      in     60     W     10 samples, sample 10k in bits 5:0
``ws_valid``     in     1      W     window start
``ws_engine``    in     3      W     engine of the start, 0 to 3
``ws_half``      in     1      W     buffer half of the window
``ws_bank``      in     1      W     level bank of the window's burst
``lv_valid``     in     1      S     level set broadcast
``lv_bank``      in     1      S     bank to load
``lv_data``      in     128    S     level k = 4c + p in bits 8k+7:8k
``rs_grant``     in     1      E     the tile may send one result word
``rs_valid``     out    1      E     a result word is on ``rs_data``
``rs_engine``    out    3      E     engine of the word
``rs_word``      out    2      E     word j (0 to 3) of the engine's window
``rs_data``      out    64     E     32 symbols, oldest in bits 1:0
``scan_en``      in     1      S     scan shift enable and clock gate test enable
``scan_in``      in     3      S     scan chain inputs
``scan_out``     out    3      S     scan chain outputs
===============  =====  =====  ====  ========================================================

The timing relations between the tile's ports are:

* a ``bw_en`` cycle writes its word two edges later; a start is sent no
  sooner than the cycle after the window's 16th ``bw_en``;
* a ``lv_valid`` cycle loads the bank two edges later (edges 6 and 7 of the
  level budget in the specification, section 5);
* a ``ws_valid`` for a window comes no sooner than the cycle after
  ``lv_valid`` for its bank, and no sooner than 168 cycles after the previous
  start of the same engine;
* ``rs_valid`` comes exactly two cycles after ``rs_grant``, and at most one
  word per grant.
