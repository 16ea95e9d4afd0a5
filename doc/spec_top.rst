.. ============================================================
.. spec_top.rst  Top-level units, pipelines, buffers and resets
.. ============================================================

3. Top level
============

The top level ``lku`` holds the stream interfaces, the packet decoder, the
multiplicity histogram with its register file, the row dealer, four spine
stages and the in-order collector. Eight tiles hang off the spine, tile t in
column t/2, in the south row when t is even. All top logic runs on ``clk``.
The histogram, the collector and the data registers of the spine stages run on
gated branches of it.

3.1 Data flow
-------------

An input beat passes the decoder's skid buffer and decode stage, then enters
the dealer's operation queue and, for a row, table entry or job, the histogram
pipeline in the same cycle. The dealer deals rows and table entries to tiles in
windows of eight, with their weights, and broadcasts challenges. The tiles return
one term for each row or table entry over the return bus, and the collector adds
the terms into the running sum in dealing order.

The following table lists the cycles from one step to the next. Cycle 0 is the
rising edge at which ``s_axis`` takes the beat.

=====================================================  =========
Step                                                   Cycle
=====================================================  =========
Beat in the decoder's beat register                    1
Operation register (decoded, checked, counted)         2
Head of the operation queue, histogram stage A         3
Row on the dealer's row register                       4
Table entry on the dealer's row register               7
Beat at the spine stage of column c                    5 + c
Beat in the input register of a tile in column c       6 + c
=====================================================  =========

On the return side a term sits in the spine stage of column 0 in some cycle t.
It is written into the term buffer at the end of t, moves to the next-term
register in t + 2, is added into the sum in t + 3 and is offered on ``m_axis``
in t + 4, when nothing is queued ahead of it.

3.2 Packet decoder
------------------

The decoder holds ``s_axis_tready`` in a register. A two-entry skid buffer (the
beat register and one spare) takes a beat in every cycle in which
``s_axis_tready`` is high, and ``s_axis_tready`` falls when the spare is full.

The decode stage reads the beat register and applies the phase rules and
error rules of the interface definition in one cycle. It checks the kind, the
three values of a row or table entry or the four limbs of a challenge against
0x7FFFFFFF, counts the beat against the row count or the table size, and sets
the job's sticky flags. E_STRAY and E_CONFIG are held as pending flags and
become the flags of the next job to open. The result is an operation in the
operation register. Each beat gives at most one operation, as the following
table shows.

==============  ========================================================  ========================
Operation       Cause                                                     Taken by
==============  ========================================================  ========================
JOB             a valid JOB in IDLE                                       histogram
LOAD_Z          an accepted CHAL_Z                                        dealer
LOAD_ALPHA      an accepted CHAL_ALPHA                                    dealer
ROW             an accepted ROW, with ``last`` on the last counted beat   histogram, dealer
TABLE           an accepted TABLE, with ``last`` and ``end`` on the       histogram, dealer
                last counted beat
CLOSE           a dropped last counted beat of a phase, with ``end``      dealer
                at the end of the table phase
==============  ========================================================  ========================

An operation is taken when the operation queue has room, when the histogram
has drained for a TABLE or JOB operation, and when the flag queue has room for
an operation that ends a job. The job's flags travel with an ending operation
to the flag queue of the collector.

3.3 Multiplicity histogram
--------------------------

The histogram keeps 256 counts of 32 bits in one ``fakeregfile_128x64``, two a
word, with index bit 0 selecting the half. A vector of 256 valid bits, one a
count, is cleared by each JOB operation. A count whose valid bit is clear reads
as zero, so the memory is never cleared and its power-up contents never
matter.

The pipeline has a fixed latency and never stalls. The following table lists
its stages for an operation that enters stage A in cycle a.

=====  =======  ===================================================================
Stage  Cycle    Work
=====  =======  ===================================================================
A      a        read address (index bits [7:1]) on the register file
B      a + 1    read data masked by the two valid bits; row sets its valid bit;
                JOB clears every valid bit; forwarding matches found by word address
C      a + 2    row: count of the selected half plus one, merged into the whole word;
                table entry: weight from the count
D      a + 3    row: whole word written at the end of the cycle
E, F   a + 4,   written word kept for forwarding
       a + 5
=====  =======  ===================================================================

Every update writes the whole word. Its other half comes from the read data
when that half's valid bit is set, and is zero when it is clear. The read of an
operation in stage A at cycle a misses the writes of the three rows ahead of
it, because their words are written at the end of cycles a, a + 1 and a + 2.
Stage C therefore takes the word of the youngest of those rows with the same
word address, from stage D, E or F, in place of the read data. The following
table gives the outcomes where updates meet on one word.

===============================================  =====================================================
Case                                             Outcome
===============================================  =====================================================
Rows with one index in consecutive cycles        each row forwards the previous row's word; exact count
Rows with indices 2k and 2k + 1 back to back     the second row forwards the whole word, both halves
                                                 exact
Rows on one word two or three cycles apart       the word comes from stage E or F; exact
Rows on one word four or more cycles apart       the read sees the write; exact
Index counted in an earlier job only             valid bit clear, reads zero
Neighbour of an index counted in this job        other half written as zero unless its valid bit is set
===============================================  =====================================================

A TABLE or JOB operation enters stage A only when no row is in stages A, B or
C. The first table read of a job then sees every write of the job's rows, and
no row of one job forwards a word to a row of the next. A table entry reads the
count c of its index and gets the weight w = (p - (c mod p)) mod p. A count
never exceeds 2^31 - 1, so the weight is the bitwise inverse of c[30:0], or zero
when c is zero. Rows get the weight 1.

3.4 Row dealer
--------------

The dealer takes operations from its operation queue and each table entry's
weight from its weight queue. It deals windows of up to eight consecutive rows,
or of up to eight consecutive table entries, each to one tile. A window closes
on its eighth beat, on a beat with ``last``, or on a CLOSE operation. A CLOSE
operation sends a close token to the tile that holds the open window, and sends
nothing when no window is open.

The dealer keeps one credit counter per tile, reset to 8. A row, table entry or
close token needs one credit at its tile. A challenge is sent to all eight
tiles in one beat and needs one credit at each. Each ``row_ready`` pulse of a
tile returns one credit. The dealer sends at most one beat a cycle.

A new window goes to the free tile that became free first. A tile is free when
everything dealt to it (windows and challenges) has been released, and it
becomes free with the first credit of the release of its last dealt item. The
dealer counts the items dealt to each tile and takes one off at the start of
each run of ``row_ready`` pulses, because a tile releases each item in one run
(section 4.6) and two releases of one tile are at least 79 cycles apart.
Tiles that become free in the same cycle are served in tile order, and after a
reset tile 0 is served first. Since every tile frees its window's entries 78
cycles before the end of its period and a window takes eight cycles to deal,
every tile receives its next window before its period ends whatever the tiles'
relative phases, and windows complete in the order in which they were dealt.

For each closed window the dealer pushes an entry with the window's term count
(1 to 8), kind and tile into the window queue of the collector. An operation
that ends a job marks that entry, or pushes an entry without a window when no
window was open.

3.5 Spine stages
----------------

The spine has one stage per tile column. Each stage registers the row bus
(row data, kind, last and one valid per tile) going east, the return bus (term,
flag and valid) going west, the credit pulses going west and the grant pulses
going east, all on the free-running clock except the data. A stage selects its
return input from the south tile, the north tile or the stage to the east,
whichever is valid. The grant timing of section 6 makes at most one of them
valid in a cycle. Valids, credits and grants for tiles west of a stage are not
registered there. Each stage also holds the reset register of its column.

3.6 In-order collector
----------------------

The collector sends one grant (a one-cycle ``term_ready`` pulse) per window,
in dealing order, to the tile named in the window's entry, and takes the
window's terms in that order. Every term moves
west one stage per cycle, so two terms meet in a stage only if they would reach
the collector in the same cycle. A grant is therefore timed by the cycle in
which its first term can arrive at the earliest.

The latency from the cycle in which a grant leaves the collector's register to
the cycle in which the first term sits in the spine stage of column 0 is
4 + 2c cycles for a tile in column c that holds a complete window. It counts the
grant register of stage 0, the spine stages out to column c, the tile's grant
input register, the tile's term register and the spine stages back to column 0.
The following table lists it.

======  ===========  =========
Column  Tiles        Latency
======  ===========  =========
0       0, 1         4
1       2, 3         6
2       4, 5         8
3       6, 7         10
======  ===========  =========

Let window A (n_A terms) be the last window granted. The grant for the next
window B, whose tile is in column c_B, is sent only after A's first term has
arrived, in cycle T1, and no earlier than cycle T1 + n_A - latency(c_B) - 1, so
that B's first term arrives after A's last. The collector implements the rule
as a count of A's terms still to arrive, which must not exceed latency(c_B).
A tile that is not ready sends later, and the next grant waits for that
window's first term. With every tile ready, terms arrive in every cycle.

A spine stage clocks a tile's return data from the tile's grant to the cycle
after its last term. A grant for the tile that was granted last therefore
waits until every term of that tile's window has arrived, since an earlier
grant would reach the stage while the tile still sends and the stage would
stop clocking before the new window's terms. The wait, at most the tile's
latency, arises only when one tile is dealt two windows in a row, which the
dealer's order (section 3.4) leaves to pauses of the host and to times when
no other tile is free.

A grant is sent only when the term buffer has room for the whole window,
counting the terms already buffered and those granted but not yet arrived. An
entry that ends a job places a status marker with the job's flags in the term
buffer once every granted term has arrived.

The sum stage adds a term into S with four 31-bit end-around-carry adds in one
cycle. The output register takes the canonical form of S (a limb equal to p
reads as zero) with the beat kind of the term's window. A status marker instead
loads the STATUS beat, with the zero-sum flag from S, the job's flags, E_ZERO
from the term flags of the job and the tile multiplier count, and clears S. The
output register holds its beat until ``m_axis`` takes it.

3.7 Buffers
-----------

The following table lists the top's buffers and the reason for each depth.

======================  ========  =====================  ============================================================
Buffer                  Entries   Entry                  Reason for the depth
======================  ========  =====================  ============================================================
Skid buffer             2         beat                   registered ``s_axis_tready``, one beat a cycle
Operation queue         4         operation              covers the three-cycle weight latency of a table entry at one
                                                         operation a cycle
Weight queue            4         weight                 at most one weight per table entry in the operation queue
Window queue            32        term count, kind,      windows dealt but not granted over a tile's window latency
                                  end, tile              (about 350 cycles at one window per 16 cycles); full only
                                                         stops the dealer
Flag queue              4         job flags              jobs ended by the decoder but not yet reported; full only
                                                         stops the decoder
Term buffer             16        term, flag, kind       two windows, so that one window drains while the next
                                                         arrives; grants wait for room
Tile credits            8 a tile  count                  the tile's input buffer
======================  ========  =====================  ============================================================

3.8 Clock gates
---------------

Every gate is one ``lku_clock_gate``, and ``scan_en`` drives its test enable
(since release 1.2), as in the tiles. The histogram, the collector and the
spine stages therefore take ``scan_en`` in place of ``test_mode``, which now
reaches only the tiles' pins. The synchronized reset of the unit is ORed into
each enable, so a reset reaches every flop behind a closed gate in the same
cycle as the free-running flops. The following table lists the gates.

=================  ======  ===========================================  ==========================================
Gate               Count   Enable                                       Branch
=================  ======  ===========================================  ==========================================
Histogram          1       registered: an operation in or entering      stages B to F, valid bits, register file
                           stages A to D
Collector          1       registered: a granted term on the way, a     term buffer, next-term register, sum
                           status marker, or queued work while the
                           output is not waiting on ``m_axis_tready``
Spine row data     4       a valid entering the stage                   row data, kind and last
Spine return data  4       registered: a window granted to a tile of    term data and flag
                           the column, from its grant to the cycle
                           after its last term, or a term entering
                           from the stage to the east
=================  ======  ===========================================  ==========================================

The return gates sit near the clock root, where a tile's ``term_valid`` pin
arrives too late for an enable. Each stage therefore keeps a flag per tile
of its column, set by the tile's grant and cleared at the end of the
cycle after the window's last term. A tile sends a window's terms in
consecutive cycles (section 4.7, Output buffer and term grants). Its next
grant, for the eighth window after, waits for the first terms of the seven
windows between, so the flag covers every term of the window.

Stage valids, counts and the collector's output register are on the
free-running clock. Every transfer out of the collector's gated branch is
qualified by its registered enable, so a frozen value is never taken twice.
A stall costs no cycle once ``m_axis_tready`` returns.

3.9 Reset
---------

``lku_reset_sync`` synchronizes ``rst_n`` in two flops with an asynchronous
clear, the only such flops in the design. Its output feeds the column reset
registers in the spine stages (one register per column, going east, each
driving its tiles' ``rst_n``) and a chain of six registers for the head logic.
Every other flop has a synchronous reset. The head chain clears at the first
clock edge and releases one stage per cycle.

The last register of the head chain is the head reset. It resets the decoder,
the histogram, the dealer and the collector, and it also closes both stream
handshakes (``s_axis_tready``, ``m_axis_tvalid`` and the decoder's and
collector's views of them). No port therefore depends on ``rst_n`` except
through a register on ``clk``. At the edge that loads the head reset low, the
ports still show the handshakes of the cycle before and the head still takes
those transfers. The ports close just after that edge, and the head is in
reset from the next edge on.

The following table gives the edges, counted from the first rising edge R1
after ``rst_n`` rises, at which each part leaves reset.

================================================  ======
Event                                             Edge
================================================  ======
Synchronizer output high                          R2
Column c reset register high                      R3 + c
Tile input reset registers of column c high       R4 + c
Last tile (column 3) out of reset                 R7
Head reset high (decoder, histogram, dealer,      R8
collector)
``s_axis_tready`` high                            R9
================================================  ======

The head leaves reset one cycle after the tiles of the last column, so no port
takes a transfer while any part is in reset. A beat dealt after the release
reaches a tile through the same per-column stages as the reset, so it always
reaches a tile that has left reset.

The minimum length of ``rst_n`` follows from three conditions. Every flop must
see its reset at least once. The synchronizer stretches the reset to at least
two edges at its output, and every stage of the reset pipeline delays assertion
and release alike, so every top flop sees it for at least as many edges as the
synchronizer output, and the head for five more. A gated flop sees it in the
same edge as a free-running one, because the reset is ORed into the gate's
enable and not into its enable register. Transfers in flight must not survive.
A spine stage stays in reset while stale terms and credits from the tiles east
of it can still reach it (up to edge 3 + c after assertion for column c), and
the head while those from column 0 can. Both hold for any reset of one cycle or
more. Finally the tile must see its reset for its own enable latency plus one
edge. The specified minimum of 16 cycles therefore covers the top with a wide
margin, and covers a tile whose reset reaches its gated flops within 14 cycles
of its input register.

A reset abandons the job in progress. It empties every queue and buffer, clears
the decoder's phase, counts and pending flags, the sum, the credits (back to
8), the dealer's counts of dealt items and its tile order, and every stage
valid. The valid bits of the histogram are not reset, because every job clears
them with its JOB operation before any table read. An output beat waiting for
``m_axis_tready`` is withdrawn.
