Rosebud-RS specification
========================

Rosebud-RS is the uop scheduler of one core in a 64-core server processor. It
takes four renamed uops a cycle from rename, holds each one in the issue queue of
its port until its sources are ready, and issues up to four a cycle to register
read. Loads wake their dependents at the assumed L1 hit latency, so a dependent
can issue on data that has not arrived. A replay shadow follows each issued uop,
and the checkers send a failed uop round a 7-cycle or a 12-cycle replay loop, or
park it in a replay queue until its L2 fill returns. The loops, checkers and
replay queues are those of the reference "Replay: unknown features of the
NetBurst core" (sections "Additional replay loops" and "Replay Queues"), built
here for two threads and four ports.

The block is one flat level with the top module ``rosebud``, in ASAP7 at
937.5 MHz (1,067 ps) at the SS corner (0.63 V, 100 C). What it does at its pins
and registers, cycle by cycle, is specified in ``doc/interface.rst``, and is not
repeated here. This document describes how the block is built, placed, powered
and clocked. Integration notes for the chip team are in ``doc/integration.rst``.

Units
-----

The top instantiates the units below, one module per file. SRAMs, clock gates and
synchronizers sit behind the wrappers ``rosebud_payload_ram``,
``rosebud_replay_ram``, ``rosebud_clock_gate`` and ``rosebud_sync``.

======================  ======  ==============================================================
Unit                    Copies  Contents
======================  ======  ==============================================================
Dispatch                1       lane registers D0 and D1, payload free lists, ready table
Issue queue             4       N entries, wakeup compare, age matrix, oldest-ready select
Payload                 4       32 words of 92 bits in two ``fakeregfile_32x46``
Wakeup buses            1       six tag buses with valid bit and speculation mask
Load slots              1       16 slots with held, failed and late-only state
Shadow and checkers     4       12-stage record of each pass, early and late decisions, claims
Replay queue            8       one per thread and port, 64 words of 128 bits in two
                                ``fakeregfile_64x64``, head entry
Issue mux               4       merges replay loop, replay queue and select, issue register
Flush                   1       flush register, flush epochs of both threads
Watchdog and registers  1       watchdog, counters, register file, register port crossing
======================  ======  ==============================================================

N is the number of entries in each issue queue. It was planned at 16, may lie
between 12 and 20, and is set after the first synthesis (see Size).

Pipeline
--------

All four ports run the same pipeline. In S the port decides who takes its issue
slot and frees the winner's queue entry. In R the payload SRAM is read at the
uop's payload word. In M the issue mux writes the issue register, and in I the uop
is on the port and its shadow record starts. A uop is therefore on the port three cycles
after its select, one cycle inside the limit of four that the execute pipeline
sets.

A dispatched uop moves on the link in cycle c, sits in the lane register D0 in
c+1, is written into its queue entry and payload word at the end of D1 (c+2), and
can be selected in c+3.

=========  =================================================================
Cycle      Event
=========  =================================================================
S          a claim or the queue's select wins the slot
S+1 (R)    payload read, ALU and store-address ports drive their bus
S+2 (M)    issue mux, issue register written
I = S+3    uop on ``iss_*``, shadow record starts
I+1        load port drives bus 2
I+3        early verdict sampled at the east edge
I+4        early decision, which is the select cycle of the slot at I+7
I+8        late verdict sampled at the east edge
I+9        late decision, which is the select cycle of the slot at I+12
=========  =================================================================

For example, a load L selected in cycle 10 is on the load port in 13 and drives
bus 2 in 14. Its dependent A wakes in 14, is selected in 14 and issues in 17, four
cycles after L. L misses the L1, its early verdict arrives in 16 and the checker
decides in 17. The checker claims the load port's slot whose select is in 17, so
L is on the port again in 20. A was marked through L's load slot before its
early decision in 21, so it replays through the early loop and issues again in
24, four cycles after L's second pass.

Wakeup and speculation
----------------------

The six buses are registered at the start of each cycle and run east to west
across the queue band. Their drivers, timing and masks are those of
``doc/interface.rst``, section "Wakeup". Inside the block they work as follows.

- Each source of a queue entry compares its tag with all six buses. A match on a
  source that is not ready sets its ready bit and stores the bus's mask.
- The vector of failed load slots (16 bits) is registered and sent to all queue
  entries, all buses, the ready table and each stage from S to the shadow. A
  source whose mask meets a failed bit drops its ready bit, a bus whose mask meets one
  wakes nothing, and a uop past its select whose mask meets one is marked.
- When a load passes its late check, its slot bit is cleared in all masks in the
  same cycle. The slot then rests for two cycles, so that a mask held in a bus or
  pipeline register cannot carry the old bit into the slot's next load.

The loop from the grant register through the destination mux, across the buses,
into the compares and back through the select to the grant register is the
block's critical path (see Timing budgets).

Ready table
~~~~~~~~~~~

Rename cannot see the buses, so a consumer can reach dispatch after its producer
has broadcast. The ready table keeps one ready bit for each of the 256 physical
tags and a history of the last nine cycles of buses 0 to 3. Each history record
holds the tag, the mask, a valid bit and a sticky dead bit that is set when any
bit of its mask fails. Buses 4 and 5 carry final tags and set table bits
directly. A record leaves the history after nine cycles and writes its outcome
into the table (1 when live, 0 when dead). A dispatch that names a tag as its
destination clears that tag's bit.

In D0 each of the eight sources of the four lanes reads the table. The newest
history record with a matching tag decides. A dead record gives not ready, and a
live record gives ready with the record's exact mask. Without a record the table
bit gives the answer with an empty mask. The source is then compared with the
buses of D0 and D1, so no broadcast falls between the table and the queue. The
exact mask matters because a mask with extra bits could drop a ready bit that no
later broadcast restores. The eight replay-queue head entries share a ninth read
port, one head a cycle.

Nine cycles of history are enough. A record made in cycle t that carries the bit
of a load's slot was made no earlier than that load's bus-2 cycle I+1, so the
load's late decision (I+9) comes no later than t+8. By t+9 the bit has been
cleared because the load passed, or the record is dead because the slot failed.
An old record therefore has an empty mask or is dead, and one table bit keeps its
outcome. The tag-reuse rule of ``doc/interface.rst`` (at least 12 cycles between
the last issue of a tag's writer and the dispatch that reuses the tag) keeps a
reused tag from meeting its previous writer's records. The rule is stated for a
writer that retires. A writer that is flushed needs the same gap, which
``doc/interface.rst`` does not state yet.

Load slots
----------

Each load holds one of 16 load slots from the select of its first pass until it
passes its late check, parks or is flushed. A load released from a replay queue
takes a new slot at its claim. Each slot has held, failed and late-only state.
Late-only is set when the slot fails late, or when an early replay marked through
the slot loses its issue slot. It makes each later uop marked through the slot
replay late until the slot is freed.

The count of 16 follows from the occupancy. A pass that passes its late check
keeps the slot from S to I+9 (S+12), and the slot is free again two cycles later,
so one pass blocks a slot for 14 cycles. The load port takes at most one claim a
cycle, and successive passes of one load are 7 or 12 cycles apart. A load that
holds or rests on a slot in cycle t therefore had a pass selected in one of the
14 cycles from t-13 to t, and each of those cycles selected at most one load. At
most 14 slots are busy at once, which leaves two spare, so the stall of the load
port for lack of a slot is a guard and not a normal event.

Replay
------

Each port keeps a shadow record of each pass in a 12-stage shift register beside
the execute pipeline. The record runs from I to the late decision at I+9, and a
replay reads the record again in its R and M stages.

=====================  ====  ==================================================
Field                  Bits  Use
=====================  ====  ==================================================
valid                  1     stage holds a pass
thread, ROB id         9     flush compare, park order
destination tag        8     bus drive on replay
scheduler bits         12    bits 103:92 of the uop
payload word           5     payload read on replay
source mask            16    union of both sources' masks, for marking
load slot              4     load port only
marked, late-only      2     replay reason and loop
replay                 1     ``iss_replay`` of the next pass
=====================  ====  ==================================================

The record takes 58 bits. Claims are decided in S with the priority of
``doc/interface.rst``, section "Select and issue" (late replay, early replay,
replay-queue head, select). A claim is computed from flip-flops only, namely the
verdict registers at the east edge and the records. When a claim wins, the port's
select result is dropped for that cycle, the queue entry stays, and R reads the
replayed uop's payload word.

A uop that fails its early check, or is marked through a slot that failed early
before its early decision, goes round the early loop and issues again at I+7.
A late failure, a mark from a slot that failed late, or a mark that arrives after
the early decision sends the uop round the late loop to I+12. An early replay
that loses its slot to a late replay is deferred to its late check. This is
the role that the reference gives its force-early-replay-safe signal (section
"Additional replay loops"). The slot then turns late-only, so later uops
marked through it also wait for their late checks, and replays return in the order
and at the distances of their first issue.

For example, load L issues in 20 and fails its late check (decision in 29, issue
in 32). Load M issues in 25 and fails its early check, also deciding in 29. Both
claim the load port's slot with select in 29, and L wins. M is deferred to its
late check in 34 and issues again in 37. M's dependent D, issued in 29 and marked
through M's late-only slot, replays at its late check and issues in 41, four
cycles after M.

Replay queues
-------------

A load whose late verdict reports an L2 miss parks, unless a fill with its tag
came within the window of ``doc/interface.rst`` (K = 16 cycles). A 16-deep
history of fill tags, one entry a cycle, covers a fill that returns before its
load parks, as on a secondary miss. Parking uses the load's late-replay slot. R
reads the payload word, M writes the replay word into the queue of the thread and
port, and the payload word and load slot are freed. The issue slot stays empty.
While a thread has a parked load, each failed uop of that thread that is younger
than the oldest parked load parks in the queue of its thread and port.

==============  ====  =========================================================
Replay word     Bits  Contents
==============  ====  =========================================================
uop             104   the whole uop as dispatched
fill tag        5     tag of the L2 miss (loads that parked on a miss)
flush epoch     2     epoch of the park decision
spare           17    written as 0
==============  ====  =========================================================

A fill whose tag equals the fill tag of the oldest parked load of a thread
releases the thread's four queues. The head word of each queue is held in a
flip-flop head entry that reads the ready table and wakes on the buses like a
queue entry. It claims a slot only when its sources are ready, so a released
dependent cannot issue beside its parked producer. At its claim the released uop
gets a payload word and writes its payload there for later replays. The payload
SRAM has one write port, so dispatch on that lane is held for that cycle. The
next word is read from the SRAM into the head entry after the claim.

Each queue holds 64 words, and rename keeps at most 60 uops of a thread on one
port in the block, so a queue cannot overflow.

Flush
-----

A flush is registered at the north edge in cycle f and applied in f+1 to D1, the
queues, S, R, M, the issue register, the shadow and the replay-queue head
entries. D0 is left alone because its uops moved on the link in f or later.
``iss_valid`` is the issue register's valid bit gated by the registered flush, so
no flushed uop is on the port in f+1. The flushed uops' payload words and load
slots are freed.

Parked words lie in SRAM and cannot be compared. Each word therefore carries the
flush epoch of its park decision. Each thread keeps a 2-bit epoch, which
advances on a flush that follows a dispatch of the thread. For each epoch the
thread also keeps the flushed ROB id and a count of parked words. A word that a later flush
covers is dropped at the head entry before it claims. When a thread's next epoch
still holds parked words, dispatch is held on all lanes, so the epoch cannot
wrap onto a parked word.

Watchdog
--------

The watchdog counts consecutive cycles in which at least one uop issues and every
issued uop is a replay. At the limit in ``WD_LIMIT`` it trips. Dispatch closes,
and each uop that would replay parks at its slot instead, through the same path
as an L2-miss park. The queues then issue what they can, which frees a store-data
uop that a looping load waits for. When no queue has a candidate and no replay is
in flight, all replay queues are released, and dispatch opens again once they are
empty. This breaks the store-forwarding deadlock that the reference describes in
its section "Deadlocks", where looping dependents fill the issue slots and
starve the store-data uop.

Clocks, resets and modes
------------------------

=============  =============  ==========  ==========  ===================================
Clock          Port           Functional  Scan shift  Notes
=============  =============  ==========  ==========  ===================================
``clk``        ``clk``        1.067 ns    10 ns       core clock, root at the middle of
                                                      the west edge
``reg_clk``    ``reg_clk``    4.0 ns      10 ns       register port, asynchronous to
                                                      ``clk``
=============  =============  ==========  ==========  ===================================

``clk`` is a quarter of the 3,750 MHz DRAM clock of DDR5-7500, so core and memory
controller run ratio-locked. There are two modes. In ``func``, ``scan_en`` is 0.
In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

Each clock domain has its own reset (``rst_n`` for ``clk``, ``reg_rst_n`` for
``reg_clk``). Both are asynchronous inputs, synchronized in their domain by two
flip-flops. All flip-flops use a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. Only control state is reset (valid bits,
pointers, counters, free lists and state machines), and datapath flip-flops carry
no reset gate. What each reset does alone is specified in ``doc/interface.rst``,
section "Resets".

The only crossings are the register port and the two reset synchronizers. The
register port's request is synchronized into ``clk`` while address, data and
write flag stay stable, and the done flag is synchronized back into ``reg_clk``,
where ``reg_ack`` and ``reg_rdata`` are registered. Each crossing path is bounded
in the constraints by a maximum delay with a written reason, and no clock groups
are used.

``clk`` has one tree from its root on the west edge. The SRAM clock pins are
leaves of the register tree, balanced with the flip-flops. A separate macro tree
would clock the SRAMs well ahead of their source registers and multiply the hold
buffers. Clock gates are ASAP7 ``ICG`` cells behind ``rosebud_clock_gate``, with
``scan_en`` on their test enable. Queue entries are gated by their write enable,
shadow stages by their valid bit, and the register file by its write strobe.
That is about 130 gates at N = 12.

Scan
----

Scan is mux-scan with ``SDFH`` flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. Chains 0 to 2 hold the
``clk`` flip-flops and chain 3 the ``reg_clk`` flip-flops (about 80). At N = 12
chains 0 to 2 hold about 4,150 flip-flops each, so a load takes about 42 us at
100 MHz. ``SDFH`` has only an inverted output, so the chains invert at each
flip-flop, and the flow reports each chain's length. No chain ends on the first
stage of a synchronizer, and ``scan_en`` gets a buffer tree.

Memories
--------

=====================  =====  ============  ============================  ===========
Macro                  Count  Size (um)     Use                           Power
=====================  =====  ============  ============================  ===========
``fakeregfile_32x46``  8      6.08 x 16.8   payload, 32 x 92 a port       1.2 mW each
``fakeregfile_64x64``  16     8.36 x 28.0   replay queues, 64 x 128 each  1.8 mW each
=====================  =====  ============  ============================  ===========

Both macros have one read and one write port, with all pins on the west edge on
M4. Read data is registered and appears in the cycle after the read enable. The
kit gives them only a typical Liberty model, so their delays get a 10% derate,
and timing figures through them are estimates. Their inputs need 50 ps of
hold at all corners. The write masks are tied high, and no word is read and
written in the same cycle.

A payload word is taken in D1 and held until the uop passes its late check, parks
or is flushed. A queue entry is freed at select. A port holds at most N words in
its queue. Past the queue, one pass at most enters R each cycle and keeps its
word until its late decision at I+9, so R, M and I to I+9 hold at most 12 more.
N + 12 <= 32 gives N <= 20, the top of the range. At N = 12 a port uses at most
24 of its 32 words. A released uop gets its word at its claim, and that pass is
one of the 12.

Size
----

Issue queue entry
~~~~~~~~~~~~~~~~~

========================  ====
Field                     Bits
========================  ====
valid                     1
thread                    1
ROB id                    8
destination tag, valid    9
source tags               16
source valid, ready       4
source masks              32
load class                1
payload word              5
========================  ====

An entry takes 77 flip-flops. The age matrix adds N(N-1)/2 bits a queue.

Flip-flops
~~~~~~~~~~

=============================================  ===================  ======  ======
Unit                                           Count                N = 12  N = 16
=============================================  ===================  ======  ======
Issue queue entries                            77 x 4N              3,696   4,928
Age matrices                                   4 x N(N-1)/2         264     480
Shadow records                                 4 x 12 x 58          2,784   2,784
Replay-queue heads, pointers, fill history     8 x 165 + 124        1,444   1,444
Ready table and history                        256 + 36 x 26        1,192   1,192
Lane registers and table results               8 x 105 + 4 x 34     976     976
Registers and crossing                                              663     663
S, R and M stages                              8 x 57               456     456
Issue registers                                4 x 94               376     376
Load slots                                     16 x 14              224     224
Bus registers                                  6 x 25               150     150
Flush and epochs                                                    134     134
Free lists                                     4 x 32               128     128
Edge registers, watchdog, reset synchronizer                        54      54
Total                                                               12,541  13,989
=============================================  ===================  ======  ======

Cells
~~~~~

================================================  ======  ======
Unit                                              N = 12  N = 16
================================================  ======  ======
Issue queues                                      15,000  20,000
Ready table                                       11,000  11,000
Shadow and checkers                               7,000   7,000
Replay-queue control and heads                    4,000   4,000
Wakeup buses                                      3,000   4,000
Dispatch and free lists                           3,000   3,000
Issue muxes                                       3,000   3,000
Watchdog, registers and crossing                  3,000   3,000
Select and age matrices                           1,700   3,000
Load slots, flush and edge registers              2,000   2,000
Synthesized                                       52,700  60,000
Hold and scan buffers                             9,000   9,000
Placed                                            61,700  69,000
================================================  ======  ======

The queues scale with N, the age matrices with N squared. The ready table is the
least certain line. It holds 1,192 flip-flops, ten write ports into 256 bits
(two buses, four aged records and four dispatch destinations, about 3,600
cells), nine 256-bit read ports (about 1,800) and the match of nine ports against
36 history records with newest-first selection (about 4,500). The SRAMs have
1,712 inputs that need hold buffers (write data, both addresses and both enables
of each macro), and with up to five buffers an input we allow 9,000 buffers with
the scan-shift ones.

We count the cells at the first synthesis and set N to bring the synthesized
count nearest 50,000. The estimate gives about 52,700 at N = 12 and 60,000 at
N = 16, so we expect N = 12. The placed block then holds about 62,000 cells,
about a fifth more than the 50,000 that the block was planned at.

Area
~~~~

At N = 12 the placed standard-cell area comes to about 8,750 um2.

==========================================  ========  ==========  =========
Part                                        Count     um2 each    um2
==========================================  ========  ==========  =========
Scan flip-flops (``SDFHx1``)                12,541    0.3645      4,571
Other synthesized cells                     40,200    0.08        3,216
Hold and scan buffers                       9,000     0.06        540
Taps                                        5,800     0.029       170
Clock tree and timing repair (3%)                                 253
Standard cells                                                    8,750
``fakeregfile_64x64``                       16        234.08      3,745
``fakeregfile_32x46``                       8         102.14      817
Macros                                                            4,562
==========================================  ========  ==========  =========

Floorplan
---------

Outline
~~~~~~~

Utilization counts cells, taps and macros over the core. At 44% the core needs
(8,750 + 4,562) / 0.44 = 30,255 um2. At 1.5:1 with the long edges north and south
that is 213.0 x 142.0 um (526 rows of 0.27 um). The floorplan script sets the
outline from the placed area measured at RTL freeze.

The shrink keeps the height, the cells and the macros, so 48% needs a width of
213.0 x 44 / 48 = 195.25 um. The east edge moves west by 17.75 um, 8.3% of the
width. A move of 7% would give 198.1 um and only 47.3%. Macros, the keep-out and
the clock root must therefore stay west of x = 195.25 um.

=========================  ==============  ==============
Figure                     First revision  Shrink
=========================  ==============  ==============
Core (um)                  213.0 x 142.0   195.25 x 142.0
Core area (um2)            30,246          27,726
Utilization                44%             48%
=========================  ==============  ==============

Coordinates below are in um from the south-west corner of the core.

Columns and bands
~~~~~~~~~~~~~~~~~

The four ports form columns from west to east (ALU0, ALU1, load, store address),
matching dispatch lanes 0 to 3 on the north edge and issue ports 0 to 3 on the
south edge. A column is as wide as its two replay-queue pairs (47.48 um), so the
four reach x = 189.92 um, inside the west 90% of the width (191.7 um), and leave
the east strip free.

=================  ============  ==============================================================
Band               y             Contents
=================  ============  ==============================================================
Replay-queue row   0 to 28       16 ``fakeregfile_64x64`` in eight mirrored pairs
Issue              28 to 43      issue muxes, issue registers, ALU shadows
Payload            43 to 60      one mirrored ``fakeregfile_32x46`` pair under each queue
Queue              60 to 110     the four queues side by side from about x = 55 to 150, age
                                 matrices, bus drivers, replay-queue head entries, and the
                                 load and store-address shadows and checkers at the east end
Dispatch           110 to 142    lane registers, ready table, free lists, flush register,
                                 monitor keep-out
=================  ============  ==============================================================

Packing the queues into the middle keeps the six tag buses under half the width
(about 95 um). The register port, its crossing, the watchdog and the registers sit
on the west side near their pins and the clock root. The replay-queue control and
fill-tag compare sit in the south-west, near the fill pins.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

Each pair holds the two macros of one replay queue (one thread and port). The
west macro is mirrored so that both macros' pins face a shared channel, and the
backs of neighbouring pairs abut. Each port column holds its thread-0 and thread-1
pairs. With a channel of width c the row is 16 x 8.36 + 8c = 133.76 + 8c wide,
and it must fit in the west 90% (191.7 um). A channel of 7.02 um (130 sites)
gives 189.92 um, so the row runs from the west edge of the core to x = 189.92,
flush with its south edge.

Rows stop 0.27 um short of each macro, so a channel holds rows 6.48 um long and
103 rows high (181 um2). A pair has 156 inputs that need hold buffers (up to 780
cells, about 45 um2) and 128 write-mask pins tied high, so the channel is about a
quarter full. The stock tap step leaves rows shorter than 14 um beside a macro
without taps, so the floorplan script places a tap in each channel row.

Each payload pair is 6.08 + 7.02 + 6.08 = 19.18 um wide and 16.8 um tall, with
the same mirrored arrangement around a 7.02 um pin channel. Its 116 inputs need up
to 580 buffers (about 34 um2) in 109 um2 of channel rows.

Keep-out
~~~~~~~~

The process and thermal monitor takes a 10 x 10 um keep-out with its lower-left
corner at 62% of the width and 80% of the height, at (132.1, 113.6) to
(142.1, 123.6). It blocks placement and routing on M1 to M4. It lies in the
dispatch band between the lane registers of lanes 2 and 3 and their queues, so
those lanes' buses pass over it on M5 and above, while the tag buses in the queue
band keep M2 and M4. It keeps its coordinates in the shrink, where it lies at 68%
of the width.

East strip
~~~~~~~~~~

The easternmost 10% of the core (x = 191.7 to 213.0) holds no macro and no
keep-out. A partial placement blockage keeps it at about half the average cell
density. The east pins' input registers (verdicts and load writeback tags) sit in
it and move with the edge.

Off the macros and keep-out the average cell density is 8,750 / 25,584 = 34%, so
the strip holds about 17%. The part that the shrink cuts (17.75 x 142 um) then
holds about 430 um2, 5% of the cell area. Those cells and the neighbours they push
aside come to about 10% of the cells, within the ECO's limit of 15%.

Pins
~~~~

================================================  ====  ====  ===============================================
Ports                                             Pins  Edge  Position
================================================  ====  ====  ===============================================
``disp_valid``, ``disp_uop``, ``disp_ready``      424   N     lane i over column i
``flush_valid``, ``flush_thread``, ``flush_rob``  10    N     between the ALU1 and load lanes
``iss_valid``, ``iss_uop``, ``iss_replay``        376   S     port i under column i
``chk_*``                                         10    E     beside the checkers, 30% to 36% up
``ldwb_valid``, ``ldwb_tag``                      18    E     level with the queue band
``clk``, ``rst_n``, ``scan_en``                   3     W     middle of the edge (``clk`` is the root)
``reg_*``, ``reg_clk``, ``reg_rst_n``             77    W     below the clock root
``fill_valid``, ``fill_tag``                      6     W     just below the clock root
``scan_in``, ``scan_out``                         8     W     beside the band of each chain
================================================  ====  ====  ===============================================

That is 932 pins. North and south pins are on M5, east and west pins on M4.
Lane i's 106 pins share its column, about nine M5 tracks a pin. All north and
south pins lie in the west 90% of the width, 3.5 um inside the shrunk edge, so
they keep their coordinates. East pins keep their order and their y and move west
by 17.75 um.

Signal routing uses M1 to M7. The macros block M1 to M4, so the issue outputs
cross the replay-queue row on M5 and M7.

Power grid
----------

============  ===========  ==========  ======================  ===========================
Layer         Direction    Width (um)  Pitch a net (um)        Role
============  ===========  ==========  ======================  ===========================
M1, M2        along rows   0.018       0.54 (each row edge)    cell rails
M5            vertical     0.12        2.16                    also straps the macros' M4
                                                               supply pins
M6            horizontal   0.288       4.32
M7            vertical     0.544       10.8                    joins M6 to M8
M8            horizontal   1.6         10.8
M9            vertical     1.6         10.8                    block supply pins
============  ===========  ==========  ======================  ===========================

VDD and VSS straps alternate, half a pitch apart. The M7 straps take about 12%
of the M7 tracks and M5 and M6 about 18% of theirs. Via arrays between M6 and M7
and between M8 and M9 are spread to the kit's cut spacing, because the default
arrays break the DRC deck's via spacing rules. The platform gives M8 and M9 no
resistance, so we take 0.4 ohm a square for both, the value that sign-off uses.

Feed
~~~~

The block has no bumps of its own. We assume that the core's horizontal straps on
the Pad layer cross each M9 pin at a pitch of 21.6 um or less, with a via array
at each crossing. These crossings are the feed points of the drop analysis, about
140 a net in the first revision (20 straps by 7 rows). Point feeds at the bump
pitch alone are not enough. The sign-off notes for this kit report 2.7% of drop at
1.6 W/mm2 with one feed point a bump at a 50 um pitch, which scales to about 4.3%
at our density in the first revision and 4.7% in the shrink.

Power
~~~~~

The macros count 16 x 1.8 + 8 x 1.2 = 28.8 + 9.6 = 38.4 mW. The cells are
estimated at about 39 mW, so the block takes about 77 mW, or 110 mA a rail at
0.7 V (the typical corner, where the drop is checked). That is 2.55 W/mm2 over
the first core and 2.78 W/mm2 over the shrunk one. The measured workload power
replaces the cell estimate. The macros are denser than the average, at 7.7 W/mm2
in the replay-queue row and 11.7 W/mm2 over a payload pair.

Drop budget
~~~~~~~~~~~

The limit of 3% a rail runs from the bump to the cell, and it is shared between
the levels because their drops add. The block takes 1.5% (10.5 mV at 0.7 V) from
the feed points to the cell pins, and the core's grid and bumps take the other
1.5%. Each level below is estimated as a uniformly loaded strap fed at both ends,
with drop J s R L^2 / 8 for current density J, served width s (the strap's pitch),
resistance R a um and span L (the pitch of the layer that feeds it, or the feed
pitch for M9). The payload pair column applies its macro density to the whole
span, which makes it an upper bound. It is the same in both revisions.

==================  ======  ===========  ======  =============
Level               Span    First (mV)   Shrink  Payload pair
                    (um)                 (mV)    (mV)
==================  ======  ===========  ======  =============
M1 and M2 rails     2.16    0.03         0.03    0.15
M5                  4.32    0.07         0.08    0.33
M6                  10.8    0.30         0.33    1.39
M7                  10.8    0.42         0.46    1.94
M8                  10.8    0.14         0.16    0.66
M9                  21.6    0.57         0.62    2.64
Vias                        0.3          0.3     1.2
Total                       1.8 (0.26%)  2.0     8.3 (1.2%)
Budget                      10.5 (1.5%)  10.5    10.5
==================  ======  ===========  ======  =============

The average drop sits well inside the budget. Over the payload pairs the bound
comes within 2.2 mV of it, so the drop map must be read there first.

Timing budgets
--------------

=================  ==============================================================
Item               Value
=================  ==============================================================
Setup corner       SS, 0.63 V, 100 C, maximum RC
Hold corners       SS and FF, minimum RC at FF
Uncertainty        30 ps setup, 8 ps hold
Derate             5% early and late on cells and nets, 10% on the SRAM macros
Drivers and loads  inputs driven by ``BUFx4_ASAP7_75t_L``, 5 fF on outputs
Threshold voltage  SLVT at most 28% of cells, LVT unrestricted
=================  ==============================================================

Ports
~~~~~

Each input is sampled by a flip-flop at its edge, and each output comes from a
flip-flop (``iss_valid`` through one gate). The budget is the part of the cycle
that the outside uses, counted from the mean clock arrival at the port registers.

=====================  ========================  ======================  =======
Interface              Ports                     Budget                  Inside
=====================  ========================  ======================  =======
Dispatch               ``disp_valid``,           427 ps in and out       610 ps
                       ``disp_uop``,
                       ``disp_ready``
ROB flush              ``flush_*``               480 ps in               557 ps
Verdicts               ``chk_*``                 587 ps in               450 ps
Load writeback tags    ``ldwb_*``                533 ps in               504 ps
L2 fill tags           ``fill_*``                533 ps in               504 ps
Issue ports            ``iss_*``                 427 ps out              610 ps
Register port          ``reg_*`` on ``reg_clk``  1.6 ns in and out       2.37 ns
Scan, functional mode  ``scan_*``                427 ps in and out       610 ps
Scan, shift mode       all ports                 40% of 10 ns            5.97 ns
=====================  ========================  ======================  =======

"Inside" is what is left for the block after the budget and the setup
uncertainty. No budget was set for ``disp_ready``, so it takes the issue ports'
427 ps.

Wakeup and select
~~~~~~~~~~~~~~~~~

The grant register drives its destination tag onto the bus in the next cycle, and
the compares, the ready bits and the next select must finish in that cycle, so a
dependent issues one cycle after its producer. The step figures come from the SS
Liberty at typical loads.

===============================================  ===========
Step                                             Budget (ps)
===============================================  ===========
Grant register, clock to output                  85
Destination mux and bus driver                   90
Bus wire across the queues (about 95 um)         130
Tag compare (8 bits) against six buses           110
Wake, failed-slot check, ready bit               90
Oldest-ready select through the age matrix       180
Claim gating of the grant                        60
Setup of the grant register                      25
Logic and wire                                   770
Setup uncertainty                                30
OCV (5% of the path)                             40
Skew between grant registers                     30
Left for repair and wire growth                  197
===============================================  ===========

The failed-slot vector comes from a register and reaches about 200 loads a
bit at N = 12 through a buffer tree, inside the wake step.

Other paths
~~~~~~~~~~~

The checker's claim starts from the verdict registers at the east edge and
records in flip-flops, and it only has to override the select at the grant
register. The decision (about 200 ps) and the wire to the select of the load or
store-address port (about 100 um) leave about 400 ps of slack. A payload read costs the
macro's 218 ps clock to output, 240 ps with the derate, before the issue mux,
which leaves about 700 ps for the mux and the wire to the issue register. Hold
into the SRAM inputs is the main hold work (50 ps a pin at all corners), which
is why the channels hold room for the buffers.
