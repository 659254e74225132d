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
and registers is specified in ``doc/interface.rst``. Its section "Cycle rules"
settles every cycle that this document leaves open, and it is not repeated
here. This document describes how the block is built, placed, powered and
clocked. Integration notes for the chip team are in ``doc/integration.rst``.

Units
-----

The top instantiates the modules below, one module per file. SRAMs, clock gates
and synchronizers sit behind the wrappers ``rosebud_payload_ram``,
``rosebud_replay_ram``, ``rosebud_clock_gate`` and ``rosebud_sync``.

==========================  ======  ==========================================================
Module                      Copies  Contents
==========================  ======  ==========================================================
``rosebud_dispatch``        1       lane registers D0 and D1, payload free lists, dispatch
                                    room and ``disp_ready``
``rosebud_ready_table``     1       256 ready bits, nine cycles of history of buses 0 to 3,
                                    nine lookups for dispatch and heads, eight for replay
                                    loop passes
``rosebud_issue_queue``     4       N entries with ready bits and masks, wakeup compare, age
                                    matrix, oldest-ready grant
``rosebud_wakeup``          1       the six buses, each dropped while its mask holds a
                                    failed slot
``rosebud_load_slots``      1       16 slots with held, failed, rest and late-only state
``rosebud_slot_claim``      4       priority of late replay, early replay, replay-queue head
                                    and select on each issue slot
``rosebud_issue_mux``       4       stages R and M, payload read, issue register, park write
``rosebud_payload_ram``     4       32 words of 92 bits in two ``fakeregfile_32x46``
``rosebud_shadow``          4       records of each pass up to the late decision, early and
                                    late decisions, marks, kept writeback tags and L2
                                    misses on the load port
``rosebud_replay_queue``    8       one per thread and port, head entry in flip-flops,
                                    write-back at the tail, flushed-word drop
``rosebud_replay_ram``      8       64 words of 128 bits in two ``fakeregfile_64x64``
``rosebud_release``         1       oldest parked load and its fill tag, parking period,
                                    16-cycle fill history, head lookups
``rosebud_flush_epoch``     1       registered flush, two-bit epochs of both threads,
                                    epoch-wrap hold
``rosebud_watchdog``        1       replay count, a starvation count for each port, trip,
                                    releases and reopening
``rosebud_regs``            1       register file and replay counters
``rosebud_reg_port``        1       four-phase crossing between ``reg_clk`` and ``clk``
==========================  ======  ==========================================================

N is the number of entries in each issue queue (``QUEUE_ENTRIES`` in
``rosebud_pkg.sv``). It was planned at 16 within a range of 12 to 20, and it
is set to 12 after the first syntheses (see Size).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b6cefce, the RTL of layout run 17. Every testbench run
passes on it, every directed case gives its expected trace, and the bench covers
100% of its lines and 99.7% of its branches. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, which its commit message names,
and the review table gets a row for it. The RTL changed once since, for the five
faults found at the ports (PF-01 to PF-05 in ``doc/design_review.rst``), and the
RTL of commit 1125c02 is the one laid out in runs 29 to 31.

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
bit of its mask fails. Buses 4 and 5 carry final tags, since a writeback tag
goes out only after its load's pass has passed the late check, and set table bits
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

A pass that comes round a replay loop has not waited for its sources, so it reads
them in the table too, in its select cycle, through eight more lookups (two for
each port). A source that reads not ready marks the pass early. This catches a
consumer whose producer's pass was marked when it started, which broadcasts
nothing and fails no slot of its own (DR-18). Each shadow stage keeps the two
source tags for these lookups.

Nine cycles of history are enough. A record made in cycle t that carries the bit
of a load's slot was made no earlier than that load's bus-2 cycle I+1, so the
load's late decision (I+9) comes no later than t+8. By t+9 the bit has been
cleared because the load passed, or the record is dead because the slot failed.
An old record therefore has an empty mask or is dead, and one table bit keeps its
outcome. The tag-reuse rule of ``doc/interface.rst`` (at least 12 cycles between
the last issue of a tag's writer and the dispatch that reuses the tag) keeps a
reused tag from meeting its previous writer's records.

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
source tags            16    ready-table lookups of a replay loop pass
kept writeback         2     load port only, a tag came in I+4 to I+8
=====================  ====  ==================================================

The record takes 76 bits on the load port. Claims are decided in S with the priority of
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

A load whose late verdict reports an L2 miss parks, unless its fill came within
the window of ``doc/interface.rst`` (K = 16 cycles). ``rosebud_release`` keeps
a 16-deep history of fill tags, one entry a cycle, which covers a fill that
returns before its load parks, as on a secondary miss. Parking uses the load's
late-replay slot. R reads the payload word, M writes the replay word into the
queue of the thread and port, and the payload word and load slot are freed. The
issue slot stays empty.

==============  ======  =======================================================
Replay word     Bits    Contents
==============  ======  =======================================================
payload         91:0    bits 91:0 of the uop as dispatched
source waits    93:92   the source still waits for a wakeup
``dst_valid``   94      the uop drives a bus
``wb_wake``     95      the load's dependents wait for ``ldwb_*``
flush epoch     97:96   epoch of the park decision
unused          127:98  written as 0
==============  ======  =======================================================

The fill tag is not in the word. ``rosebud_release`` keeps each thread's oldest
parked L2-miss load and its fill tag, and a fill with that tag releases the
thread's four queues. A thread parks from its first L2-miss park until its
queues and head entries are empty and no park is on its way. During that
parking period every younger uop of the thread that would replay parks instead,
and a uop marked through a load that parks parks too.

The head word of each queue is held in a flip-flop head entry. It reads the
ready table through the port's lookup, which the two threads' heads share, and
then wakes on the buses like a queue entry. The SRAM output normally shows the
word behind the head, so the head can be refilled in the cycle it leaves. A
released head claims a slot only when its sources are ready, so a released
dependent cannot issue beside its parked producer. A head that is not ready
while released words wait behind it is written back at the tail, and a head
that a flush covers is dropped. A new head follows four cycles after the last
one left, so each queue issues at most one uop every four cycles. At its claim
the released uop takes a payload word and writes its payload there for later
replays, which holds dispatch on that lane for one cycle.

An L2 miss is also an L1 miss, so a load that misses both has usually failed
its early check and issued again by the time its late verdict reports the L2
miss. The load-port shadow then keeps that verdict and its fill tag with the
load's slot, and the load's next pass that fails a check of its own parks on it,
instead of circling every seven cycles until the fill.

A load whose dependents wait for its writeback tag (``wb_wake``) gets that tag
from the load-store unit without knowing whether the block has marked the pass.
The load-port shadow keeps a tag that comes in I+4 to I+8 with the pass, and
drives it on bus 4 or 5 only when the pass passes its late check, so a consumer
never wakes on data that will be replayed.

Each queue holds 64 words, and rename keeps at most 60 uops of a thread on one
port in the block, so a queue cannot overflow. The exact cycles of the release,
the parking period, the head pace and the write-back are those of
``doc/interface.rst``, section "Cycle rules".

Flush
-----

A flush is registered at the north edge in cycle f by ``rosebud_flush_epoch``
and applied in f+1 to D1, the queues, S, R, M, the issue register, the shadow
and the replay-queue head entries. D0 is left alone because its uops moved on
the link in f or later. ``iss_valid`` is the issue register's valid bit gated
by the registered flush, so no flushed uop is on the port in f+1. The flushed
uops' payload words and load slots are freed.

Parked words lie in SRAM and cannot be compared. Each word therefore carries
the flush epoch of its park decision. Each thread keeps a 2-bit epoch, which
advances on a flush that follows a dispatch or a park of the thread (a head
written back at the tail counts as a park). A flush with neither joins the
current epoch, which keeps the older ROB id. A word that a later epoch covers
is dropped at the head, at the head's pace, whether or not its queue is
released. When a thread's next epoch still holds parked words, dispatch is held
on all lanes. Parks and head write-backs go on during that hold, so a flush that
follows one would still advance the epoch onto the old words. Such a flush waits
instead. Until the next epoch is empty, every parked word of the thread younger
than the oldest waiting ROB id is dropped at the head, and then the epoch
advances with that ROB id. The epoch therefore never wraps onto a parked word.

A waiting flush covers every parked word of its thread, so it must not cover a
uop that moved in its own cycle and that it does not remove. Dispatch is held
whenever a flush can wait, except in the cycle in which the epoch advances onto
a full next-but-one epoch. In that cycle the parks take the old epoch, and a
flush in the next cycle joins the new epoch rather than wait. For example, with
load 01 parked in epoch 0, three flushes take the epoch to 3 in cycle 22, and
load 10 moves in 22. A flush in 22 that followed a dispatch joins epoch 3, so
load 10 can park and issue again after the fill (directed case
``flush_after_advance``).

Watchdog
--------

The watchdog counts consecutive cycles in which at least one uop issues and every
issued uop is a replay. At the limit in ``WD_LIMIT`` it trips. Dispatch closes,
and each uop that would replay parks at its slot instead, through the same path
as an L2-miss park. The queues then issue what they can, which frees a store-data
uop that a looping load waits for. When no queue has a candidate and no replay is
in flight, all replay queues are released, again each time words have parked
since, and dispatch opens again once they are empty. This breaks the
store-forwarding deadlock that the reference describes in its section
"Deadlocks", where looping dependents fill the issue slots and starve the
store-data uop.

The global count misses that deadlock when the other thread keeps issuing new
uops on other ports, because each of them sets the count to 0. Each port
therefore has a count of its own, of consecutive select cycles in which its queue
has an entry to take but a replay claim takes the slot. Any count reaching the
limit trips the watchdog.

The enable in ``CONTROL`` gates only the counts, and so a new trip. A trip that
has begun runs to its end whatever the enable, because a trip stopped halfway
would leave dispatch closed. The trip count in ``WD_STATUS`` counts one cycle
after the state returns to counting, and bit 16 stays set until it has, so bit 16
and the count change at the same edge.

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
controller run ratio-locked. The 1,000 MHz grade of the shrunk revision runs
``clk`` at 1.000 ns, a quarter of the 4,000 MHz DRAM clock of DDR5-8000, with the
same RTL, modes and ``reg_clk``. Its port budgets keep their share of the period
of the clock that each refers to, and the bounds that follow the ``clk`` period
(the crossing into ``clk`` and the ``rst_n`` synchronizer) take 1.000 ns
(``constraints_1000/``). There are two modes. In ``func``, ``scan_en`` is 0.
In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

Each clock domain has its own reset (``rst_n`` for ``clk``, ``reg_rst_n`` for
``reg_clk``). Both are asynchronous inputs, synchronized in their domain by two
flip-flops. All flip-flops use a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. Only control state is reset (valid bits,
pointers, counters, free lists and state machines), and datapath flip-flops carry
no reset gate. A synchronous reset clears a flip-flop one edge after the reset
takes effect, so the synchronized reset also gates ``disp_ready``, ``iss_valid``
and ``reg_ack``, which are therefore low from the cycle in which the reset takes
effect. What each reset does alone is specified in ``doc/interface.rst``,
section "Resets".

The only crossings are the register port and the two reset synchronizers. The
register port's request is synchronized into ``clk`` while address, data and
write flag stay stable, and the done flag is synchronized back into ``reg_clk``,
where ``reg_ack`` and ``reg_rdata`` are registered. Each crossing path is bounded
in the constraints by a maximum delay with a written reason, and no clock groups
are used.

``clk`` has one tree from its root on the west edge, and ``reg_clk`` enters
below it. The 24 SRAMs are kept off the tree builder, which would give their 48
clock pins a tree of their own and clock them well ahead of their source
registers. After the tree is built, each SRAM gets a copy of the nearest leaf
driver of the ungated ``clk`` tree, fed from the same net, so it is clocked with
the registers around it. Clock gates are ASAP7 ``ICG`` cells behind
``rosebud_clock_gate``, with ``scan_en`` on their test enable. Queue entries are
gated by their write enable, shadow stages by their valid bit, and the register
file by its write strobe. Synthesis of the RTL copy for run 11 kept 118 gates.

Scan
----

Scan is mux-scan with ``SDFH`` flip-flops, swapped in after the floorplan and
stitched by location after global placement. Chains 0 to 2 hold the southern,
middle and northern thirds of the ``clk`` flip-flops, and chain 3 the
``reg_clk`` flip-flops (63 clock sinks in run 8). With 12,665 flip-flops at
N = 12, chains 0 to 2 hold about 4,200 each, so a load takes about 42 us at
100 MHz. ``SDFH`` has only an inverted output, so the chains invert at each
flip-flop, and the flow reports each chain's length. No chain ends on the first
stage of a synchronizer, and ``scan_en`` gets a buffer tree (13 levels over
12,674 scan enables in run 8).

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

The payload word count is derived under Size.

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

An entry takes 77 flip-flops. The age matrix adds N(N-1)/2 bits a queue, 66 at
N = 12.

Measured cells
~~~~~~~~~~~~~~

The plan estimated 52,700 synthesized cells at N = 12 and 60,000 at N = 16. The
first synthesis of the full RTL gave far more (run 1 and run 2, record
``runs/01_first_synthesis.rst``), mostly in dispatch and in the glue of the top
module:

=====  ========  =======  ==========  ===================================
N      Cells     Flops    Area (um2)  Run
=====  ========  =======  ==========  ===================================
12     79,801    11,143   14,790      run 2
16     86,315    12,639   15,786      run 1
20     94,960    14,199   17,083      run 2
=====  ========  =======  ==========  ===================================

Areas include the 24 macros (4,562 um2). Each queue entry adds about 1,900
cells. N = 12 came nearest the planned 50,000 cells and was the only size that
met the clock in the synthesis estimate, so ``QUEUE_ENTRIES`` is 12.

Retiming the flush and replay-queue paths for the clock (see Timing) added
cells, and so did the fixes of DR-18 to DR-25. The frozen RTL synthesizes to
101,042 cells (13,423 flip-flops, 118 clock gates, 24 macros) in run 17. The
flip-flop count is 7% above the plan's 12,541, so most of the excess is logic.
It splits as follows. The mends of PF-01 to PF-05 add 28 flip-flops, and their
RTL synthesizes to 100,754 cells (13,451 flip-flops) in run 29. The mend of PF-06 adds no
flip-flop, and its RTL synthesizes to 99,490 cells in run 33. The mend of PF-07 keeps one
flag a shadow stage after the early decision on each port, and its RTL synthesizes to 101,608
cells (13,477 flip-flops) in run 48.

=======================================  ======
Unit                                     Cells
=======================================  ======
Top module (glue and inverters)          33,136
Dispatch                                 15,361
Issue queues (4)                         13,904
Issue muxes (4)                          10,737
Shadows and checkers (4)                 10,607
Ready table                              8,309
Replay queues (8)                        4,431
Registers and register port              2,912
Flush epochs, load slots, release        1,333
Watchdog, wakeup, claims, synchronizer   336
Total, with the 24 macros                101,066
=======================================  ======

The plan's 50,000 cells were an estimate made before the ready table and the
replay loops had their detail, and its count for N = 16 left the ready table
out. The function needs the cells that the frozen RTL synthesizes to, and no
logic is added or removed for a count, so the planned size is corrected to
101,042 synthesized cells at N = 12, the bottom of the range of
``QUEUE_ENTRIES``. The locked limits give ``cells = 100000``, which is this
corrected estimate, and the sign-off's size check scales its bars from it.

Four parts of the design take most of the excess over the plan:

- The inverters of the QN-only flops. Every flop maps to ``DFFHQNx1``, because
  its scan twin ``SDFH`` has only QN, and synthesis adds an inverter behind
  each. Run 17's synthesized netlist holds 13,891 ``INVx1`` beside 13,251
  ``DFFHQNx1``, and most of them are counted in the top module.
- The ready table's read ports. The 256-bit table is read by 16 lookups (the
  two sources of each dispatch lane and of each port's replay-queue head) and
  by 8 checks, and every read also searches a history of four buses over nine
  cycles (8,309 cells, which the plan did not count).
- The per-source masks. Each queue entry keeps a 16-bit speculation mask for
  each source and clears failed and freed slots in it every cycle, and the
  issue muxes carry the masks of S, R and M (24,641 cells in queues and muxes at
  N = 12, against 26,000 planned for queues, select and muxes at N = 16, or
  about 21,000 when the queues' share is scaled to 12 entries).
- The loop lookups. Every pass that comes round the 7-cycle or the 12-cycle
  loop reads its two sources again through the table's checks, and the
  shadows compare each pass with the kept fill tags and the parking period's
  reference (10,607 cells in shadows and checkers, against 7,000 planned).

Dispatch, with the free lists of the payload words and the steering of the
lanes, takes 15,361 cells against 3,000 planned.

Routed, run 17 holds 120,846 standard cells by ``make check-targets``, with the
clock trees and hold buffers, and fills 43.93% of the core.

Payload words
~~~~~~~~~~~~~

A payload word is taken at the D1 write and held until the uop passes its late
check, parks or is flushed. A queue entry is freed at select. Past the queue one
pass at most enters R each cycle and keeps its word until its late decision at
I+9, so R, M and I to I+9 hold at most 12 words. The dispatch room of
``rosebud_dispatch`` counts queue entries only, and it can have two more uops
on their way (one in D0 and one on the link), so a port can need N + 14 words.
N + 14 <= 32 gives N <= 18, and at N = 12 a port uses at most 26 of its 32
words. A released uop takes its word at its claim, and that pass is one of the
12.

Floorplan
---------

Outline
~~~~~~~

Utilization counts cells, taps and macros over the core. The core is 265.68 x
175.68 um (46,675 um2) and the die 270.0 x 180.0 um, 1.5:1 with the long edges
north and south and a margin of 2.16 um (eight rows) on each side (``DIE_AREA``
and ``CORE_AREA`` in ``flow/config.mk``). The outline was sized from run 16,
which placed the RTL with the fixes of DR-18 to DR-24 on the earlier core, and
from the growth that the clock tree, hold repair and routing had added in run 15:

===========================================  ==========
Area                                         Run 16
===========================================  ==========
Cells, taps and macros after placement       19,780 um2
Growth to the routed layout in run 15        3.8%
Expected routed area                         20,540 um2
Core needed at 44%                           46,680 um2
===========================================  ==========

The earlier core of 252.18 x 166.68 um had been sized from the placed areas of
runs 4 and 5, and run 16 filled 47% of it before the clock tree. Run 17, the
first on the present outline, measured 20,504 um2 after routing, 43.93% of the
core.

Coordinates below are in um from the south-west corner of the die, so the core
runs from x = 2.16 to 267.84 and from y = 2.16 to 177.84. They are computed
from the floorplan scripts (``flow/geometry.tcl``, ``macros.tcl``,
``blockages.tcl`` and ``pins.tcl``). Run 17's DEF agrees with them, except that
the pins sit on their routing tracks (up to 0.16 um away) and the keep-out's
placement blockage on the row grid (see Keep-out).

The shrink keeps the height, the cells and the macros, and moves only the east
edge. From run 17's measured utilization, 48% needs a core width of 265.68 x
43.93 / 48 = 243.15 um, a move of 22.53 um (8.5% of the width), and from the 44%
target 265.68 x 44 / 48 = 243.54 um, a move of 22.14 um (8.3%). The ECO (run 18)
moves the edge by 21.6 um, to x = 246.24, because that is two pitches of the M7
to M9 straps, so every upright strap lies wholly on one side of the new edge and
the grid that is left is the one that ``flow/pdn.tcl`` builds on the new core.
It gives 47.80% (Layout flow notes, section "Shrunk revision"). The move is
smaller than the east strip (10% of the width, 26.57 um), so the new edge falls
inside the strip, and everything that must keep its coordinates stays west of
it:

====================================  ============  ===============================
Feature                               East x        West of the edge at 246.24
====================================  ============  ===============================
Macros (east end of the replay row)   226.64        19.60 um
Keep-out, and its low-density ring    176.88        69.36 um
                                      (179.88)      (66.36 um)
Clock root (``clk``, y = 90.0)        0             on the west edge
Easternmost north and south pins      225.64        20.60 um
                                      (225.66 in    (20.58 um)
                                      run 17)
====================================  ============  ===============================

=========================  ================  ==================================
Figure                     Run 17            Shrunk revision, run 18
=========================  ================  ==================================
Core (um)                  265.68 x 175.68   244.08 x 175.68
Area of the rows (um2)     46,627            42,836
Die (um), same margin      270.0 x 180.0     248.4 x 180.0
Utilization                43.93%            47.80%
=========================  ================  ==================================

The 1,000 MHz grade is laid out afresh on the shrunk outline, with the shrunk
revision's pins, M9 supply pins and keep-out. Its columns stand where they stand
below, under their pins, and the 19.6 um east of the last column holds logic at
the full density, since no further shrink needs it empty. Its payload pairs
leave a 9.72 um channel between their halves in place of 7.02 um. Layout flow
notes, section "1,000 MHz grade", give the rest.

Columns and bands
~~~~~~~~~~~~~~~~~

The four ports form columns from west to east (ALU0, ALU1, load, store address),
matching dispatch lanes 0 to 3 on the north edge and issue ports 0 to 3 on the
south edge. Column p runs from x = 2.16 + 56.12p to 58.28 + 56.12p. The macros
take two bands on the south side.

================  ==============  ==========================================================
Band              y               Contents
================  ==============  ==========================================================
Replay queues     2.16 to 30.16   16 ``fakeregfile_64x64`` in eight mirrored pairs, flush
                                  with the core's south edge
Payload           45.36 to 62.16  one mirrored ``fakeregfile_32x46`` pair under each queue
================  ==============  ==========================================================

The logic is not fenced. In run 17 (medians of the cell origins of each unit in
its DEF) the logic of the replay queues sits in and just above the replay-queue row
(median y of 24 to 36 um), the issue muxes, shadows and load slots above the
payload pairs (81 to 115 um), the issue queues across the middle and north (82
to 143 um), the ready table in the north-east beside lanes 2 and 3 (at about
(224, 140)), and the registers and register port in the west beside their pins
(median x of 12 to 18 um). A unit need not stay over its own column. The queue
of port 0, for example, has its median at x = 72, east of that of port 1 at 40.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

Each replay pair holds the two macros of one queue (one thread and port). The lo
half is mirrored so that both macros' M4 pins face a shared channel, and the
backs of neighbouring pairs abut. Thread 0 takes the western pair of each
column. With a channel of width c a column is 4 x 8.36 + 2c wide. The outline
leaves room for a channel of 11.34 um (210 sites) in place of the planned
7.02 um, so a column is 56.12 um and the row ends at x = 2.16 + 4 x 56.12 =
226.64, 14.63 um west of the east strip. The channel of thread t and port p runs
from x = 10.52 + 56.12p + 28.06t to 21.86 + 56.12p + 28.06t, for example from
150.82 to 162.16 for thread 1 on the load port.

The lower-left corners below are those of ``flow/macros.tcl``, with the
replay-queue macros at y = 2.16 and the payload macros at y = 45.36. Run 17's
DEF holds every macro at these corners, with MY written as FN.

====  ==========  ==========  ==========  ==========  ==========  ==========
Port  Replay,     Replay,     Replay,     Replay,     Payload,    Payload,
      thread 0,   thread 0,   thread 1,   thread 1,   lo (MY)     hi (R0)
      lo (MY)     hi (R0)     lo (MY)     hi (R0)
====  ==========  ==========  ==========  ==========  ==========  ==========
0     2.16        21.86       30.22       49.92       20.63       33.73
1     58.28       77.98       86.34       106.04      76.75       89.85
2     114.40      134.10      142.46      162.16      132.87      145.97
3     170.52      190.22      198.58      218.28      188.99      202.09
====  ==========  ==========  ==========  ==========  ==========  ==========

Rows stop 0.27 um short of every macro, so a channel holds rows 10.8 um long and
103 rows high (about 300 um2). A pair has 156 inputs that need hold buffers (up
to 780 ``BUFx2``, 57 um2) and 128 write-mask pins tied high, so the channel is
about a fifth full. The channel rows get an end cap, which is a tap, at each
end.

Each payload pair is 6.08 + 7.02 + 6.08 = 19.18 um wide and 16.8 um tall,
centred under its column, with the same mirrored arrangement around a 7.02 um
pin channel (x = 26.71 + 56.12p to 33.73 + 56.12p). Its 116 inputs need up to
580 buffers (about 42 um2) in 109 um2 of channel rows.

Keep-out
~~~~~~~~

The process and thermal monitor takes a 10 x 10 um keep-out with its lower-left
corner at 62% of the core's width and 80% of its height, at (166.88, 142.70).
It blocks placement and routing on M1 to M4. It lies in the dispatch band between
the lane registers of lanes 2 and 3 and their queues, so those lanes' buses pass
over it on M5 and above, while the tag buses in the queue band keep M2 and M4.
A ring 3 um wide around it (x = 163.88 to 179.88, y = 139.70 to 155.70) holds the
global placer to half the density, which leaves the global router room for the
nets that go round it. Taps that would fall inside the keep-out are removed.

In run 17's DEF the placement blockage lies at (166.88, 142.56) to (176.88,
152.56), 0.14 um lower than the script gives and on the row grid, and no wire on
M1 to M4 crosses it. The DEF does not list the M1 to M4 obstructions themselves.
The keep-out keeps its coordinates in the shrink, where it lies at about 68% of
the width.

East strip
~~~~~~~~~~

The easternmost 10% of the core (x from 241.27, 26.57 um wide) holds no macro
and no keep-out. A partial placement blockage holds the global placer there to
18% density, about half the average cell density over the free core after
global placement (37% in run 6, on the earlier core). The detailed placer takes
such a blockage for a hard one, so it is removed after global placement (Runs,
"Floorplan and CI bring-up", section "East strip").

In run 17 the strip holds no logic cell at all, only taps, decaps and fillers.
The easternmost logic cell is at x = 241.11, so no cell lies east of the shrunk
edge and the east pins' nets only get shorter when the pins move.

Pins
~~~~

================================================  ====  ====  ===============================================
Ports                                             Pins  Edge  Position
================================================  ====  ====  ===============================================
``disp_valid``, ``disp_uop``, ``disp_ready``      424   N     lane i over column i, x = 3.16 + 56.12i to
                                                              57.28 + 56.12i
``flush_valid``, ``flush_thread``, ``flush_rob``  10    N     a 4 um slot between the ALU1 and load lanes,
                                                              x = 112.4 to 116.4
``iss_valid``, ``iss_uop``, ``iss_replay``        376   S     port i under column i, x as the lanes
``chk_*``                                         10    E     30% to 36% of the core height, y = 54.86 to
                                                              65.40
``ldwb_valid``, ``ldwb_tag``                      18    E     56% to 66%, y = 100.54 to 118.11
``clk``                                           1     W     middle of the edge (y = 90.0), the clock root
``rst_n``, ``scan_en``                            2     W     48% and 53%
``reg_*``, ``reg_clk``, ``reg_rst_n``             77    W     18% to 40%
``fill_valid``, ``fill_tag``                      6     W     43% to 46%
``scan_in``, ``scan_out``                         8     W     12%, 55% and 85% for chains 0 to 2, 41% for 3
================================================  ====  ====  ===============================================

That is 932 pins. North and south pins are on M5, east and west pins on M4.
Lane 1 ends 2.5 um short of its column and lane 2 starts 2.5 um into its own,
to leave the slot for the flush pins. Lane i's 106 pins share its 56.12 um
column, about ten M5 tracks a pin. In run 17's DEF the east pins span y = 54.83
to 118.00, and the easternmost north and south pins (``disp_ready[3]``,
``iss_replay[3]``) are at x = 225.66. They lie 19.7 um inside the shrunk core
edge, so they keep their coordinates. East pins keep their order and their y
and move west with the edge.

Signal routing uses M2 to M7, with M1 only inside the cells' pins, and the
clock nets M4 to M7. The macros block M1 to M4, so the issue outputs cross the
replay-queue row on M5 and M7.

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
M9            vertical     1.6         10.8                    block supply pins, 24 of
                                                               VDD and 25 of VSS
============  ===========  ==========  ======================  ===========================

VDD and VSS straps alternate, half a pitch apart. The M9 straps are centred at
x = 6.16 + 10.8k for VSS and 11.56 + 10.8k for VDD, which fits 25 VSS and 24
VDD straps into the core (``flow/pdn.tcl``, and the PINS section of run 17's
DEF). The via arrays from M6 to M7 and from M7 to M8 use a cut pitch of
0.078 um and those from M8 to M9 0.114 um, because the default arrays break the
DRC deck's via spacing. An earlier grid without M7 joined M5 to M8 by via
stacks, whose M6 pads broke the deck's maximum M6 width (Runs, "First whole
sign-off"). The present grid has been in the flow since run 11, and run 17's
sign-off passed its ``drc`` and ``ir`` checks on it.

Feed
~~~~

The block has no bumps of its own. We assume that the core's horizontal straps on
the Pad layer cross each M9 pin at a pitch of 21.6 um or less, with a via array
at each crossing. Sign-off takes these crossings as the power sources: nine rows
19.52 um apart (y = 11.92 to 168.08) on every M9 pin, 216 points on VDD and 225
on VSS. ``scripts/power_sources.py`` generates the two lists in
``signoff/rosebud.toml`` from ``CORE_AREA`` and the M9 stripe of
``flow/pdn.tcl``. It takes the fewest rows that keep them under 21.6 um apart
(175.68 / 21.6 rounds up to 9) and puts one in the middle of each ninth of the
core's height, so it must run again after a change to either input.

Point feeds at the bump pitch alone are not enough. The sign-off notes for this
kit report 2.7% of drop at 1.6 W/mm2 with one feed point a bump at a 50 um
pitch, which would be about 7% at the density of run 17 (4.31 W/mm2).

Power
~~~~~

The macros count 16 x 1.8 + 8 x 1.2 = 28.8 + 9.6 = 38.4 mW. The plan estimated
the cells at about 39 mW, for 77 mW in all.

Run 17's sign-off reported 201.3 mW at the typical corner in the workload run.
The sign-off command adds each macro's count to the power that the register-file
models' own Liberty gives, and those models put 124.4 mW on the 24 macros. The
split from its report is:

=======================================  ==========
Part, run 17 at TT (estimate)            mW
=======================================  ==========
Standard cells                           38.5
Macros, their models' Liberty power      124.4
Macros, the specification's count        38.4
Total as the sign-off command reports    201.3
Total with the macros at their count     76.9
=======================================  ==========

The cells therefore match the plan. All these figures are estimates, because
the SRAMs have only a typical model. The drop analysis draws the larger figure,
287 mA a rail at 0.7 V, 4.31 W/mm2 over the core and 4.70 W/mm2 over the shrunk
core of run 18, so its drop is an upper bound. The macros are denser than the
average, at about 7.7 W/mm2 in the replay-queue row and 11.7 W/mm2 over a
payload pair.

Drop budget
~~~~~~~~~~~

The limit of 3% a rail runs from the bump to the cell, and it is shared between
the levels because their drops add. The block takes 1.5% (10.5 mV at 0.7 V)
from the feed points to the cell pins, and the core's grid and bumps take the
other 1.5%.

==================================  ================  ================
Static drop, run 17                 VDD               VSS
==================================  ================  ================
Worst, feed point to cell pin       16.4 mV (2.34%)   15.5 mV (2.21%)
Block's share                       10.5 mV (1.5%)    10.5 mV (1.5%)
Left for the core's grid and bumps  0.66%             0.79%
==================================  ================  ================

Both figures rest on the macros' typical-only models and are estimates. They
pass sign-off's limit of 3%, but the block takes more than its share on both
rails, so the core's grid and bumps must stay within the last row. Run 17's
record does not give where the worst drop lies or how the drop spreads over the
cell pins. In run 11, with the same grid on the earlier core, the worst drop
was at the payload macros and 99% of the cell pins stayed within 10.1 mV (Runs,
"Specification's grid"). A hand estimate of each level as a uniformly loaded
strap came out about four times optimistic against the drop that sign-off
measured in run 10, so the grid is judged by the drop check alone.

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

Measured
~~~~~~~~

The first placements missed the budget on two groups of paths
(``runs/03_first_placement.rst``). At N = 12 after setup repair (run 5) the
worst slack was -32.9 ps, and every failing end started at the read data of a
replay-queue SRAM, which fed the release, the flush epochs and the dispatch room
in the same cycle. At N = 16 (run 6) the registered flush also failed, through
33 to 35 gates of ROB-id compares. The RTL was then retimed: the head word sits
in flip-flops before any of this logic, and the flush compare has a stage of its
own. Routed timing since then is below, at the slow corner with propagated
clocks.

====  =========================================  ========  ========  =========
Run   Stage                                      WNS (ps)  TNS (ns)  Hold (ps)
====  =========================================  ========  ========  =========
8     routed, sign-off (RTL during retiming)     -62.2     -19.0     -0.08
9     global route (next RTL copy)               +24.8     0         +10.1
10    routed, flow's extraction                  +31.2     0         +7.4
10    routed, sign-off, both modes, all corners  pass      0         pass
====  =========================================  ========  ========  =========

In run 10 the ``clk`` tree had 284 to 310 ps of insertion delay and 26 ps of
skew, and sign-off passed all 36 slack items. Paths through the SRAMs rest on
their typical-only model with a 10% derate, so those figures are estimates.
Run 10 was built from an RTL copy that has since moved on, and its function
checks failed on that copy.
