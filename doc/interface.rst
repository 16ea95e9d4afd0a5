.. ============================================================
.. interface.rst  Tahr-LKU port and stream interface
.. ============================================================

=============================
Tahr-LKU interface definition
=============================

Tahr-LKU proves that every tuple of a trace column lies in a table of up to 256
entries. The host streams one job at a time into ``s_axis``: the job's
configuration, its trace rows and then its table entries. The engine returns the
running logarithmic-derivative sum after every row and every table entry on
``m_axis``, followed by one status beat. A job whose rows all lie in its table
ends with a sum of zero.

This document gives everything that can be observed at the ports of the top
level ``lku``. The arithmetic is defined in section 4, the encodings in
sections 5 and 6, and the outcome of every case where two requests meet on one
resource in section 9.

1. Ports
========

All ports are synchronous to ``clk`` except ``rst_n``. The following table lists
the ports of ``lku``.

=================  =====  =======  ==================================================
Port               Dir    Width    Function
=================  =====  =======  ==================================================
clk                in     1        Core clock, 1.0 GHz (scan shift: 100 MHz)
rst_n              in     1        Reset, active low, asserted asynchronously
s_axis_tdata       in     128      Input packet
s_axis_tvalid      in     1        Input beat valid
s_axis_tready      out    1        Input beat accepted when high with tvalid
s_axis_tlast       in     1        Not used; any value is accepted
m_axis_tdata       out    128      Output beat
m_axis_tvalid      out    1        Output beat valid
m_axis_tready      in     1        Output beat taken when high with tvalid
m_axis_tlast       out    1        High on the status beat only
scan_en            in     1        Scan shift enable, low in functional mode
test_mode          in     1        Read by no logic since release 1.2 (section 11)
scan_in            in     341      Scan chain inputs
scan_out           out    341      Scan chain outputs
=================  =====  =======  ==================================================

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high at the rising edge of ``clk``. Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the beat is taken. The only exception is a
reset, which drops it (section 8). ``s_axis_tready`` may change in any cycle and
does not wait for ``s_axis_tvalid``.

In functional mode ``scan_en`` is held low and ``scan_in`` is ignored.
``test_mode`` has no effect (section 11).

2. Clock
========

The engine has one clock input. In functional mode it carries the core clock,
``core_clk``, at 1.000 ns. In scan shift mode the chip's clock controller
replaces it with the shift clock, ``shift_clk``, at 10.0 ns. The two are never
present together.

The clock pin is on the north edge of the block, 391.504 um from its west
edge, on M7. The stream, reset and test ports are on the west edge
(specification, section 8.2). Inside the block, the clock reaches every
flop at most 600 ps after the pin at SS, and all flops lie within a window of
100 ps at each corner. The chip's clock tree balances the block to its mean
flop arrival, which the hand-off views give at SS, TT and FF. The stream
ports' delays count from the same mean arrival.

3. Field elements
=================

The base field is F_p with p = 2^31 - 1. Every field value at a port is a
31-bit canonical value, from 0 to p - 1. The value 0x7FFFFFFF equals p and is
not canonical.

The complex extension CM31 is F_p[i] / (i^2 + 1). The degree-4 extension QM31
is CM31[u] / (u^2 - (2 + i)). A QM31 value x = (a0 + a1 i) + (b0 + b1 i) u is
carried as four limbs in 124 bits, as the following table shows.

==========  =====
Bits        Limb
==========  =====
[30:0]      a0
[61:31]     a1
[92:62]     b0
[123:93]    b1
==========  =====

4. Arithmetic
=============

A job uses two challenges in QM31, z and alpha. A row or table entry carries a
tuple (v0, v1, v2) of base-field values and an index. Its denominator is

    d = z - (v0 + alpha v1 + alpha^2 v2)

computed in QM31. Unused tuple values are sent as zero.

The running sum S is zero when a job opens. Each accepted row adds 1/d. Each
accepted table entry adds w/d, where w = (p - (m mod p)) mod p and m is the
number of accepted rows of the same job whose index equals the entry's index.
So a table entry adds -m/d. Where d is zero, the term is zero and the job's
E_ZERO flag is set (section 7). The final sum is zero when the multiset of row
tuples with index j consists of m(j) copies of the tuple of the table entry with
index j, for every entry.

5. Input packets
================

Every input beat is one packet. Bits [127:124] give the packet kind, as the
following table shows. Bits not listed are ignored.

======  ==========  ==============================================================
Kind    Name        Payload
======  ==========  ==============================================================
0x1     CHAL_Z      z in [123:0]
0x2     CHAL_ALPHA  alpha in [123:0]
0x3     JOB         row count in [30:0], table size in [40:32]
0x4     ROW         v0 in [30:0], v1 in [61:31], v2 in [92:62], index in [100:93]
0x5     TABLE       v0 in [30:0], v1 in [61:31], v2 in [92:62], index in [100:93]
other   (bad kind)  none
======  ==========  ==============================================================

A job is sent as a JOB packet, then CHAL_Z and CHAL_ALPHA in either order, then
exactly ``row count`` ROW packets, then exactly ``table size`` TABLE packets.
The entries of a table carry distinct indices. A valid JOB has a row count from
1 to 2^31 - 1 and a table size from 1 to 256. The next job's JOB packet may
follow the last TABLE packet in the next cycle.

6. Output beats
===============

Bits [127:124] of every output beat give its kind, as the following table
shows.

======  ==========  ========================================================
Kind    Name        Payload
======  ==========  ========================================================
0x1     ROW_SUM     S after this row, in [123:0]
0x2     TABLE_SUM   S after this table entry, in [123:0]
0x3     STATUS      zero-sum flag in [0], error flags in [8:1], tile multipliers
                    in [15:12], zero elsewhere
======  ==========  ========================================================

Every sum is in canonical form. A job produces one ROW_SUM for each accepted
row, in input order, then one TABLE_SUM for each accepted table entry, in input
order, then one STATUS beat with ``m_axis_tlast`` high. The tile multiplier
count in [15:12] is the build's MULTIPLIERS setting (3), so that a test can
state the rate that the build must reach. Dropped packets produce
no beat. The zero-sum flag is set when S after the job's last accepted beat is
zero (a job with no accepted beat ends with S = 0). The last TABLE_SUM of a job
therefore holds the final sum.

7. Phases and errors
====================

7.1 Phases
----------

The decoder is in one of three phases. In IDLE no job is open. A valid JOB
opens a job and enters ROWS. After ``row count`` counted beats the decoder
enters TABLE, and after ``table size`` counted beats the job closes and the
decoder returns to IDLE.

In ROWS and TABLE every packet other than JOB, CHAL_Z and CHAL_ALPHA is a
counted beat, whether it is accepted or dropped. The phase therefore always ends
after the stated number of such beats, and a job whose counted beats were
dropped still ends with its STATUS beat.

CHAL_Z and CHAL_ALPHA are accepted in ROWS before its first counted beat. A
second copy of the same challenge before that beat replaces the first. Rows use
the challenges of their own job only.

7.2 Error flags
---------------

Errors are sticky for the job and reported in bits [8:1] of its STATUS beat. The
following table lists each flag, its cause and what happens to the packet.

=====  ========  ================================================================  =========================
Bit    Flag      Cause                                                             Packet
=====  ========  ================================================================  =========================
1      E_VALUE   a ROW or TABLE value equal to 0x7FFFFFFF, or a challenge limb     dropped (counted if ROW
                 equal to 0x7FFFFFFF                                               or TABLE)
2      E_KIND    a bad kind in ROWS or TABLE                                       dropped, counted
3      E_EARLY   a ROW in ROWS, or a TABLE in TABLE, while the job's challenges    dropped, counted
                 are not both loaded
4      E_EXTRA   a ROW in TABLE (more rows than the row count)                     dropped, counted
5      E_ORDER   a JOB while a job is open, a challenge after the first counted    dropped; counted if TABLE
                 beat or in TABLE, or a TABLE in ROWS
6      E_ZERO    a row or table entry whose denominator is zero                    accepted, term zero
7      E_STRAY   any packet other than a JOB while IDLE                            dropped
8      E_CONFIG  a JOB with row count 0, table size 0 or table size over 256       dropped, no job opens
                 while IDLE
=====  ========  ================================================================  =========================

E_STRAY and E_CONFIG arise when no job is open. They are held and reported in
the STATUS beat of the next job to open, and are then cleared. Every other flag
is cleared when its job's STATUS beat has been sent, so a clean job that follows
a job with errors reports no error.

A challenge dropped for E_VALUE is not loaded; a value loaded earlier in the
same job stays in force, and if there is none the job's rows set E_EARLY. The
first counted beat closes the challenge window, whether it is accepted or not. Where one packet has more than one fault, the first of the following
applies: E_ORDER or E_STRAY, E_KIND, E_EARLY or E_EXTRA, E_VALUE.

8. Reset
========

``rst_n`` must be held low for at least 16 cycles of ``clk`` with the clock
running. It may be asserted in any cycle and is released synchronously inside
the engine.

A reset abandons the job in progress and every packet that has not produced its
output beat. It clears the running sum, both challenges, every count, every
error flag and every buffer. After a reset the engine is in IDLE with no pending
flag, as after power-up.

``s_axis_tready`` and ``m_axis_tvalid`` fall just after the first rising edge of
``clk`` after ``rst_n`` falls (the second when ``rst_n`` falls within the reset
synchronizer's clear-to-output delay and setup time before the first), and a
transfer at that edge or an earlier one is taken like any other before the reset
abandons the job. Both stay low until the internal reset has ended. A beat
offered on ``s_axis`` after that edge, including the first cycle after ``rst_n``
rises, is not taken; it is taken once ``s_axis_tready`` rises. An output beat
that was waiting for ``m_axis_tready`` is withdrawn by the reset and never
appears. No beat from before the reset appears after it. Internal reset ends at
most 32 cycles after ``rst_n`` rises.

9. Ordering and shared resources
================================

The following table gives the outcome wherever two requests meet on one
resource or their order could matter.

============================================  =====================================================================
Case                                          Outcome
============================================  =====================================================================
Rows with one index back to back              each is counted; the count equals the number of accepted rows
Rows with indices 2k and 2k + 1 back to back  both counts are exact; the two counts share one memory word
Count of an index not used in this job        reads zero, whatever an earlier job or the power-up state left
Table entry read against pending updates      the entry sees every accepted row of its job
Challenge load against rows in flight         rows accepted before the challenge use the challenges that were
                                              loaded when they were accepted; a challenge applies only to later rows
Back-pressure on ``m_axis``                   no beat is lost or repeated; ``s_axis_tready`` falls once the engine
                                              is full
Back-pressure or gaps on ``s_axis``           no effect on results; output order is input order
New job against the previous one              all beats of a job, its STATUS included, precede every beat of the
                                              next job; each job uses its own challenges and counts
Reset in mid-transfer                         as section 8; no beat is half sent and no old beat appears later
============================================  =====================================================================

10. Throughput and latency
==========================

With ``m_axis_tready`` held high and rows offered in every cycle, the engine
takes one row every two cycles on average once its tiles are full. It then
emits one ROW_SUM every two cycles. The latency from a row to its ROW_SUM is
not fixed, because each row waits for the rest of its window of eight and for
the window's inversion.

11. Scan
========

``scan_in`` and ``scan_out`` carry 341 chains of at most 300 flops each. Bits 0
to 20 are the top level's own chains and bits 21 + 40 t + j are chain j of tile
t. In scan shift mode (``scan_en`` high) every clock gate is open and each
chain shifts one bit per ``shift_clk`` cycle. The library's scan flops have
only an inverted output, so each flop inverts the bit it passes on, and a
chain of odd length delivers its input inverted. The chain lengths follow
from the layout, and the scan shift check traces each of them from the final
netlists.

A capture is one rising edge of ``clk`` with ``scan_en`` low. Every clock
gate then follows its own enable, as in functional mode, so a register behind
a closed gate keeps its bit. ``scan_en`` changes only while ``clk`` is held
low, and the following table gives the sequence from the last shift edge of
a load to the first shift edge of the unload.

====  =========================================================================
Step  Action
====  =========================================================================
1     After the last load edge, ``clk`` is held low.
2     ``scan_en`` falls. At least 10 ns pass before the capture edge.
3     One rising edge of ``clk`` captures, and ``clk`` is then held low.
4     ``scan_en`` rises. At least 10 ns pass before the first unload edge.
====  =========================================================================

``test_mode`` has had no effect since release 1.2 and may be tied either
way. Holding it low in functional mode and high in shift, as release 1.1
requires, lets one test program serve both releases.
