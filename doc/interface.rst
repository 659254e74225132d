Rosebud-RS interface
====================

Rosebud-RS takes four renamed uops a cycle from rename, holds them until their
sources are ready, and issues up to four a cycle to register read, one on each
of its four ports. This document states what can be seen at the block's pins and
registers, cycle by cycle, so that the block can be verified from it alone. The
internal structure is described in the specification (``doc/specification.rst``).

Cycle numbers below count rising edges of ``clk``. A signal "in cycle c" is the
value that the receiving flip-flop samples at the end of cycle c.

Ports
-----

=================  =====  ==========  =====================================================
Port               Dir    Width       Meaning
=================  =====  ==========  =====================================================
``clk``            in     1           core clock, 937.5 MHz
``rst_n``          in     1           core reset, active low, asynchronous
``reg_clk``        in     1           register port clock, 250 MHz, asynchronous to ``clk``
``reg_rst_n``      in     1           register port reset, active low, asynchronous
``disp_valid``     in     4           lane i holds a uop for port i
``disp_uop``       in     4 x 104     lane i in bits ``[104*i+103 : 104*i]``
``disp_ready``     out    4           lane i accepts a uop in this cycle
``flush_valid``    in     1           ROB flush
``flush_thread``   in     1           thread of the flush
``flush_rob``      in     8           ROB id of the flushing uop
``iss_valid``      out    4           port i issues a uop in this cycle
``iss_uop``        out    4 x 92      payload of port i in bits ``[92*i+91 : 92*i]``
``iss_replay``     out    4           the uop on port i is a replay pass
``chk_ld_early``   in     1           early verdict, load port: fail
``chk_ld_late``    in     1           late verdict, load port: fail
``chk_ld_l2miss``  in     1           late verdict, load port: the load missed the L2
``chk_ld_fill``    in     5           fill tag of that L2 miss
``chk_sta_early``  in     1           early verdict, store-address port: fail
``chk_sta_late``   in     1           late verdict, store-address port: fail
``ldwb_valid``     in     2           load writeback tag j is valid
``ldwb_tag``       in     2 x 8       load writeback tag j in bits ``[8*j+7 : 8*j]``
``fill_valid``     in     1           an L2 fill returns
``fill_tag``       in     5           its fill tag
``reg_req``        in     1           register request (four-phase)
``reg_we``         in     1           write
``reg_addr``       in     8           register index
``reg_wdata``      in     32          write data
``reg_ack``        out    1           register acknowledge
``reg_rdata``      out    32          read data
``scan_en``        in     1           scan shift enable
``scan_in``        in     4           scan chain inputs
``scan_out``       out    4           scan chain outputs
=================  =====  ==========  =====================================================

Ports 0 and 1 are the ALU ports, port 2 the load port and port 3 the
store-address port. Lane i of the dispatch link feeds port i only.

Every input is sampled by a flip-flop at the block's edge, and every output
except ``iss_valid``, ``disp_ready`` and ``reg_ack`` comes straight from a
flip-flop. ``iss_valid`` is the issue register's valid bit gated by the
registered flush (see Flush) and by the core reset. ``disp_ready`` is a
flip-flop gated by the core reset, and ``reg_ack`` a flip-flop gated by the
register port reset. The gates come from flip-flops too, so none of the three
depends on an input in the same cycle.

Uop format
----------

A dispatched uop has 104 bits. Bits 91 to 0 are the payload, which the block
stores and later drives unchanged on ``iss_uop``. The payload fields that the
block reads are fixed. Bits 103 to 92 are read only by the block.

=========  ==============  =========================================================
Bits       Field           Meaning
=========  ==============  =========================================================
0          ``thread``      thread, 0 or 1
8:1        ``rob``         ROB id
16:9       ``dst``         destination physical tag
24:17      ``src1``        first source physical tag
32:25      ``src2``        second source physical tag
91:33      ``op``          opcode and immediates, carried only
92         ``src1_valid``  the uop reads ``src1``
93         ``src1_ready``  rename saw ``src1`` written back and not speculative
94         ``src2_valid``  the uop reads ``src2``
95         ``src2_ready``  rename saw ``src2`` written back and not speculative
96         ``dst_valid``   the uop writes ``dst``
97         ``wb_wake``     load only: dependents wait for ``ldwb_*`` instead of bus 2
103:98     reserved        ignored; rename drives 0
=========  ==============  =========================================================

``src_ready`` set by rename is final: a source marked so is never made not
ready again. A source with ``src_valid`` low is ready.

ROB ids and age
~~~~~~~~~~~~~~~

Each thread's ROB holds at most 128 uops, and the 8-bit ROB id counts up in
program order with wrap-around. Uop a is younger than uop b of the same thread
when ``(a - b) mod 256`` lies in 1 to 127. Rename dispatches each thread's uops
in program order: a uop moves only in a cycle in which every older uop of its
thread has moved before or moves too. The lanes are ready independently, so
rename holds a younger uop back while an older one waits for its lane. Uops that
move in one cycle may come in any order among the lanes.

Tag reuse
~~~~~~~~~

Rename names a tag as a destination again only after the uop that last wrote it
has passed its late check and retired, or has been flushed. Rename keeps at least 12
cycles between that uop's last issue and the dispatch that reuses its tag.

Dispatch
--------

A uop moves on lane i in cycle c when ``disp_valid[i]`` and ``disp_ready[i]``
are both high in c. It is registered at the north edge (D0 = c+1), written into
queue i and its payload word (D1 = c+2), and can be selected in c+3. So the
earliest issue of a dispatched uop is in cycle c+6.

``disp_ready[i]`` does not depend on ``disp_valid`` or ``disp_uop`` in the
same cycle. It is high when queue i has a
free entry and port i a free payload word for the uop that could come in this
cycle, after the uops already in D0 and D1 are counted. With no replays, no flush
and every port issuing every cycle, every ``disp_ready`` stays high, so four uops
can move every cycle.

``disp_ready`` is low on every lane in any cycle in which

- the core reset is active (see Resets),
- the watchdog has closed dispatch,
- either thread's flush epochs are about to wrap (see Flush), or
- a released uop takes the payload write port of that lane in the next cycle
  (lane i only).

A uop's source is ready at dispatch when its ``src_ready`` bit is set, when the
block's ready table shows the tag ready, or when one of the six buses carries the
tag in D0 or D1. In every case the uop is selected as if it had been in the queue
when that broadcast happened. Example: producer P issues on port 0 in cycle 10 and
its tag is on bus 0 in cycle 8. Consumer C, dispatched on lane 1 in cycle 8 with
its source not ready, reaches the queue in cycle 10 and is selected in cycle 11
at the earliest.

Select and issue
----------------

Each port selects at most one uop a cycle (cycle S). It reads the payload in
S+1, and the uop is on ``iss_*`` in cycle I = S+3. An entry is a candidate when
both its sources are ready and neither is made not ready by a failed load slot.
Among candidates the port takes the one that entered the queue first. Uops that
entered in the same cycle cannot be in one queue, because a queue takes one uop
a cycle.

A slot is the issue cycle of one port. Four kinds of claim can meet on it,
decided in its select cycle S, in this order of priority:

1. a late replay (the uop issued in S-9 on this port),
2. an early replay (the uop issued in S-4 on this port),
3. a replay queue's head entry (thread 0 and thread 1 take turns when both are ready),
4. the select of the issue queue.

A claim that loses is not lost: an early replay becomes a late replay of the same
uop (see Replay), a replay-queue head and a queue entry try again next cycle.

``iss_replay[i]`` is 1 for every pass that is not the uop's first issue. A uop
on the port keeps ``iss_uop`` exactly as dispatched.

Wakeup
------

Six tag buses run each cycle. A bus carries a tag, a valid bit and a 16-bit
speculation mask (one bit for each load slot). A uop that takes a slot in cycle
S drives its port's bus with its ``dst`` when ``dst_valid`` is set:

===  ==========================  ============  ==================================================
Bus  Driver                      Cycle         Mask
===  ==========================  ============  ==================================================
0    port 0 slot                 S+1           union of the uop's source masks
1    port 1 slot                 S+1           union of the uop's source masks
2    port 2 slot, ``wb_wake=0``  S+4           the load's slot bit and its source masks
3    port 3 slot                 S+1           union of the uop's source masks
4    ``ldwb_*[0]``, kept         I+10          empty
5    ``ldwb_*[1]``, kept         I+10          empty
===  ==========================  ============  ==================================================

A consumer woken by bus 0, 1 or 3 in cycle t can be selected in t, so it issues
one cycle after its producer. A load's dependents issue four cycles after the
load, which is the assumed hit latency. A load with ``wb_wake`` set does not
drive bus 2, and its dependents wait for its tag on ``ldwb_*``.

A source woken by a bus stores the bus's mask. A bus whose mask has a failed
slot's bit wakes nothing.

Load writeback
~~~~~~~~~~~~~~

For a load with ``wb_wake`` set, the load-store unit drives the load's
``dst`` on one lane j of ``ldwb_*`` once for each pass whose data it has, in a
cycle from I+4 to I+8 of that pass, and never for a pass that it failed early.
It cannot know whether the block has marked the pass, so the block keeps the tag
with the pass rather than broadcast it. A tag on ``ldwb_*`` in cycle c is kept
by the pass on the load port that issued in c-8 to c-4 with ``wb_wake`` and
``dst_valid`` set and the same ``dst``. When that pass passes its late decision in I+9, the tag is
driven on bus 4+j in I+10 with an empty mask. When the pass replays, parks or is
flushed instead, the tag is dropped, and the load-store unit sends it again for
a later pass. A tag that no pass keeps is ignored.

Example: load B, with ``wb_wake`` set, issues in cycle 4 and takes its address
from load A, which issued in cycle 0. The load-store unit drives B's tag on
``ldwb_*[0]`` in cycle 10. A fails late in cycle 9, so B's pass is marked and
replays in cycle 16, and the tag kept by the first pass is dropped. The tag that
comes for the second pass, in cycle 20 to 24, is driven on bus 4 in cycle 26.

Load slots
----------

Each uop on the load port holds one of 16 load slots from the select of its first
pass until it passes its late check, parks, or is flushed. A slot is free again
two cycles after that. When no slot is free, the load port selects no load, and
the load port's select stalls (a replay claim still issues). The slot bit is
cleared in every mask in the block in the cycle that the load passes.

Checks and replay
-----------------

The load-store unit reports each check at a fixed distance from the issue cycle
I of each pass on ports 2 and 3:

=======  ======  =============================================================  ========
Check    Cycle   Inputs                                                         Decision
=======  ======  =============================================================  ========
early    I+3     ``chk_ld_early`` (L1 miss, store data not ready),              I+4
                 ``chk_sta_early``
late     I+8     ``chk_ld_late`` (TLB miss, store address unresolved),          I+9
                 ``chk_ld_l2miss`` with ``chk_ld_fill``, and ``chk_sta_late``
=======  ======  =============================================================  ========

``chk_ld_l2miss`` implies a late failure. Verdict inputs in cycles that follow no
issue on that port, or that belong to a pass that was flushed, failed its early
check or was parked, are ignored, with one exception: an L2 miss reported for a
pass that failed its early check and was not marked is kept for the load's next
pass (see Replay queues). ALU uops get no verdicts.

A uop also fails when it is marked. A uop is marked when a load slot fails while
the uop holds that slot's bit in one of its source masks, wherever the uop is
(queue, select, read, mux, issue register or shadow), and while a slot is
failed every pass that holds its bit is marked. In the queue, a marked
source only drops its ready bit, and the uop waits to be woken again. A marked
uop past its select replays.

Replay timing:

- A uop that fails its early check, or is marked before its early decision (I+4)
  by a slot that failed early, replays through the early loop and issues again
  in I+7.
- A uop that fails its late check, is marked by a slot that failed late, or is
  marked after its early decision, replays through the late loop and issues
  again in I+12. So does a uop whose early replay lost its slot to a late
  replay.
- Once an early replay through slot k has lost its slot, every later uop marked
  through slot k replays late, until slot k is freed.
- A uop marked through a slot whose load failed late replays late even if it has
  not reached its early decision.

A load slot fails when its load fails a check. It stays failed until the load's
next pass drives bus 2, or until the load parks or is flushed. While a slot is
failed, no bus with its bit wakes anything, and the ready table shows every tag
last woken through it not ready.

Each replay pass is a new pass: it gets new verdicts at I+3 and I+8, and on ports
0 and 1 its record can be marked again.

A store-address uop that writes a register computes that register from its
sources alone, so its own check failures replay it but mark none of its
consumers.

Replay queues
-------------

A load whose late verdict reports an L2 miss parks instead of replaying, unless a
fill with its fill tag came in the last 16 cycles (K = 16, counted up to and
including the cycle of the L2-miss verdict). Then it replays late like any late
failure. Parking takes the load's late-replay slot, which stays empty on the
port.

An L2 miss is also an L1 miss, so the load has usually failed its early check,
and issued again in I+7, by the time the L2 miss is reported in I+8. That
verdict is then kept with the load, with its fill tag, unless a fill with the tag
came in the 16 cycles up to and including the verdict. The load's next pass that
fails a check of its own, early or late, parks at that decision as if the check
had reported the L2 miss with the kept fill tag, taking the slot it would have
replayed in. An L2 miss reported for that pass itself takes the place of the kept
one. The kept verdict is dropped when a fill with its tag comes, when the load's
pass is marked (its address may change), when the load passes, and when it is
flushed. The load then replays as before.

From a park until its thread's four queues and head entries are empty again
and no uop of the thread is on its way to park, every uop of that thread that is
younger than the oldest parked load and would replay parks instead, in the queue
of its own thread and port, in the slot it would have replayed in. The release
only lets the queues issue, because an ALU consumer that stopped parking at the
release could overtake its parked producer. An L2-miss verdict of a marked pass
is treated as a late failure, since the load's address may be wrong. A
parked uop gives up its payload word and load slot.

A uop marked through the slot of a load that parks also parks, whether or not
its thread is still parking, because its replay would otherwise reach the port
ahead of the load's.

A fill whose tag equals the fill tag of the oldest parked load of a thread
releases that thread's four replay queues. Each queue then issues its uops in the
order they parked, and stays released until it is empty, so a uop that parks
while its queue is released issues in turn. A head whose sources are not ready,
while its queue holds further released words, is written back at the tail of its
queue and the next word becomes the head. The write-back uses the queue's write
port in a cycle in which no uop of that thread and port parks. Without it a
consumer that parked ahead of its own producer in one queue would wait for good. A released uop issues only when its sources are ready, so it
never issues before the producer it depends on. Each released uop is a replay
pass (``iss_replay`` is 1). A fill that matches nothing is ignored, unless an
L2-miss verdict with its tag comes within the next 16 cycles (see above).

Each replay queue holds 64 uops. Rename holds at most 60 uops of a thread on one
port in the block at once, counting each uop from its dispatch until it retires
or is flushed, so a queue never overflows. The block does not check this
limit.

Watchdog
--------

The watchdog counts consecutive cycles in which at least one uop issues and every
issued uop is a replay. A second count for each port counts consecutive cycles
in which the port's issue queue has a candidate but the slot goes to a replay
(from a replay loop or a replay-queue head), so that one thread cannot starve a
port of the other's progress. When any count reaches the limit in register
``WD_LIMIT``, the watchdog trips: ``disp_ready`` falls on every lane, and every
uop that would replay parks instead as it reaches its slot. The issue queues issue
what they can. Once no issue queue has a candidate and no replay is in flight,
every replay queue is released. When all replay queues are empty, dispatch opens
again, the count restarts at 0 and the trip count in ``WD_STATUS`` counts one (it wraps at 16 bits).

Flush
-----

``flush_valid`` in cycle f removes every uop of ``flush_thread`` that is younger
than ``flush_rob`` and was dispatched before cycle f. No such uop is on
``iss_*`` in cycle f+1 or later. Uops that move on the dispatch link in cycle f or
later are not affected. The flushed uops' payload words and load slots are
freed, and their verdicts are ignored.

Parked uops are removed when they reach the head of their queue. For that each
thread keeps a flush epoch of 2 bits, which advances on a flush that follows a
dispatch or a park of that thread (a head written back at the tail counts as a
park). A park in the cycle of the flush counts toward that flush. A flush with
neither since the previous one joins the previous epoch, which then keeps the
older of the two ROB ids. A parked uop is dropped at the head
when a flush of a later epoch than its own named a ROB id older than the uop. When the next epoch of a thread still holds parked
uops, dispatch is held on every lane until they have left. A flush that would
advance the epoch in that time removes the same uops, but the epoch advances only
once those words have left, so an epoch never wraps onto a parked uop.

Cycle rules
-----------

The rules below settle, to the cycle, what the sections above leave open. The
reference model (``model/rosebud.py``) follows them, and the directed cases in
``tests/cases/`` show most of them.

Queue size
  Each issue queue holds N = 12 entries and each port 32 payload words.

Dispatch room
  ``disp_ready[i]`` in cycle c+1 is computed in c. It is high when the entries
  held at the end of c, plus a uop in D0 in c, plus one if ``disp_ready[i]`` was
  high in c, is less than N, and the same count of payload words is less than
  32. A uop is counted as moving whenever ``disp_ready[i]`` is high, and selects
  after c are not counted. For example, with 10 entries held, no select and a uop
  offered every cycle, two more uops move and the queue fills to exactly 12.

Payload words
  A word is taken at the D1 write, or by a released uop in the cycle it takes
  its slot. It is freed at the late decision (I+9) of a pass that passes, at a
  park and at a flush.

Release write
  A released uop that takes slot S on port i writes its payload word in S+3, so
  ``disp_ready[i]`` is low in S+1.

Ready table
  A uop that moves in c with ``dst_valid`` clears its tag in the table and voids
  the tag's history records in c+1, before the D0 reads of c+1, so a consumer
  that moves in the same cycle on another lane sees the tag not ready. A failing
  slot clears the tags last woken through it, and they stay not ready after the
  slot recovers until a new broadcast sets them. Every tag reads not ready after
  reset.

Marks
  A slot that fails in decision cycle m counts as failed in m itself. The select
  in m takes no entry with its bit, a bus in m with its bit wakes nothing, and
  uops in R, M, the issue register and the shadow are marked in m. A mark counts
  as early when m is at most I+3. A mark in the early-decision cycle I+4 leaves
  that decision as it is: a pass sent to replay in I+4 carries the mark to its
  next pass (a mark through a load that parks still turns it into a park, see
  Load failures), and any other marked pass replays late. When a late replay
  takes the early slot of such a park, the uop parks at its late claim instead.
  A mark that reaches a pass already set to
  replay marks its next pass too, which then replays through the late loop
  whatever its own verdicts say. A pass counts as set to replay once it is
  marked or its replay is decided. A carried mark ends when the uop parks,
  because a released uop waits for its sources to be ready anyway.

Passes started on a failed slot
  A pass that takes a slot (through a replay loop or a replay-queue head) while a
  slot in its masks is failed is marked as if that slot failed in that cycle.
  A marked pass's broadcast wakes nothing. Whether such a mark of a pass that
  already carries a mark also marks its next pass is free.

Sources of a replay loop pass
  A pass that takes its slot through the early or late loop does not wait for
  its sources. It reads them in the ready table in its select cycle S, after the
  buses of S, as a queue entry would. When a source that rename did not mark
  ready reads not ready, the pass is marked early in S, through no slot. The
  table shows a producer's tag not ready from the failure of a slot in its mask
  until a pass that is not marked broadcasts it again, so a consumer never
  completes on a pass of its producer that replays. This needs rename to name a
  tag as a destination again only after every uop that reads it has retired or
  been flushed.

  Example: ALU uop 03 reads load 02, and 04 reads 03. Both are in the late loop
  when 02's slot fails early in cycle 38. The failure finds 03's pass of cycle 37
  already set to replay, so it marks 03's next pass of 49 too, while 04's pass of
  38 starts in the same cycle and takes the failure itself. 04's next pass, of
  50, reads 03's tag not ready, because 03's passes of 37 and 49 broadcast
  nothing. It replays early, again in 57, and completes after 03's pass of 61.

Load failures
  A load fails its own slot whenever it is sent to replay or park, for any
  reason (its own verdict, an early mark or a late mark). When its own verdict
  sends it, the slot fails in the decision cycle. When a mark sends it, the slot
  fails in the cycle after the decision, so that marks never cascade through
  several loads within one cycle. A load that a mark sends to park keeps its
  slot until that failure has marked every holder of its bit, and the slot is
  freed in the same cycle, after the marks. Its holders are then marked through
  a load that parked, so they park too, and a holder whose replay is already
  decided parks instead of replaying. A mark that reaches a load in its late decision
  cycle still sends that load to replay. The failure is early when the load
  replays early, and late otherwise. A load whose early replay loses its slot
  counts as replaying early here. When such a load later parks, its slot's
  failure keeps its kind, and its holders are marked through a load that parked.

Deferral
  "Through slot k" means every slot that marked the uop early. At a loss the
  late-only flag is also set on the uop's own slot if it is a load. The late-only flag is set in the cycle of the loss and
  applies to early decisions from the next cycle on, also for uops marked before
  the loss. A uop marked through a slot whose load failed late replays late even
  when its own early verdict failed. The verdicts of a pass that replayed at its
  early decision are ignored at its late check.

Slot recovery and reuse
  A failed slot recovers in the cycle in which its load's next pass drives bus 2,
  and that bus wakes in the same cycle. A load that drives no bus 2
  (``wb_wake`` set or ``dst_valid`` clear) keeps its slot failed until it passes,
  parks or is flushed. A slot freed in c (pass, park or flush) has its bit
  cleared in every mask in c, and can be taken by a select in c+2. A released
  load waits at its head for a free slot and takes a new one when it issues.

Writeback tags
  A tag on ``ldwb_*`` in cycle c is matched in c+1, so a tag in I+8 still
  reaches the late decision of its pass in I+9. When a pass is matched twice,
  the later tag sets the bus, and of two lanes in one cycle lane 1 does. A pass
  that passes in I+9 drives its bus in I+10 even when a flush in I+9 removes the
  load, because the load has left the block at its decision.

Kept L2 misses
  A pass counts as marked for this rule when a mark reached it before or in the
  cycle of its early decision. A mark of that pass after its early decision
  drops the kept miss. So does a mark of the load's next pass, whatever its
  cause, also the early mark of a source that reads not ready (see Sources of a
  replay loop pass), because the marked pass replays instead of parking. A park
  of the load for any other reason drops the miss too. The miss is kept in I+9
  of the pass that reported it, and a fill in cycle f drops it for the
  decisions from f+1 on. A park at an
  early decision takes the early replay's slot. When a late replay takes that
  slot, the load parks at its late claim five cycles later instead, if the kept
  miss is still there. Either park counts as an L2-miss park in every other
  rule, with the kept fill tag.

Oldest parked load
  The oldest parked load of a thread is its oldest load that parked on an L2 miss
  (reported for the pass, or kept from an earlier pass) and is neither released
  nor flushed. Its fill tag is the one that releases the
  thread. A load that parks in cycle S already counts for the other parks
  decided in S, so none of them is released at once (see Release). Which uops
  park in S is settled by the parking period. Loads that park only because of
  the parking rule or the watchdog do not count. An L2-miss load that parks
  into a released queue of its thread is released in turn and does not count
  either.

Parking period
  A thread parks from its first L2-miss park until its four queues and head
  entries are empty again and no uop of the thread is on its way to park (a
  replay decided to park whose queue write is still to come). The period ends
  in the first cycle in which that holds, whether or not a decision is made
  in that cycle. During the period,
  a uop of the thread that is younger than the oldest L2-miss load parked in the
  period, released or not, parks instead of replaying. A flush that removes that
  load also removes every younger parked uop of the thread, so its words are
  dropped at the head and the period ends once they have left. The ROB id of
  that load stays the period's reference after the load has retired, and a uop
  is compared with it by ROB id alone. A uop more than 127 ids past it is
  therefore not younger and replays.

  In a cycle S in which a load of the thread parks on an L2 miss, a uop of
  the thread whose replay is decided in S also parks when it is younger than
  that load, even when it is not younger than the period's reference. When it
  does not take its early slot, it parks at its late claim. Such a
  load parks on the load port on an L2 miss reported for its pass or kept from
  an earlier pass, at its early or its late decision, and it counts also when
  it parks into a released queue. A load that parks only because of the
  parking period, the watchdog or a mark does not count. From S+1 the
  reference is the older of the period's reference and that load, or that load
  when the period starts in S. For example, with load 02 as the reference,
  store 93 replays in a cycle without such a park, but it parks when its replay
  is decided in the cycle in which load 30 parks on an L2 miss, because 93 is
  younger than 30.

  A load that parks in the cycle f of a flush that removes it counts as well,
  because the removal comes in f+1. The younger uops that park with it in f are
  removed by the same flush, and the period lasts until their words have been
  dropped at the heads.

Release
  A fill in cycle f that matches the oldest parked load's fill tag releases the
  thread's four queues in f+1, and a head that is already loaded can take a slot
  in f+1. A flush that removes the oldest parked load releases them in f+1 too.
  A released queue stays released until it is empty. A queue that holds a word
  at the start of the cycle of its release is released, also when that word
  leaves in that cycle, so a uop that parks into it in that cycle is released in
  turn. A uop parked by a decision
  in S can be a head and take a slot from S+5 on. A head that leaves in S (slot
  taken, written back at the tail, or dropped as flushed) is followed by the next
  word from S+4, so each queue issues at most one uop every four cycles. A
  released head that is not ready is written back in the first cycle in which it
  could take its slot while another released word is in its queue (a park counts
  from the cycle after its decision) and no uop of its thread and port is decided
  to park. It is written at the tail two cycles later, behind the parks decided
  before it. A word written back behind a word that is not released is not
  released either. On each
  port, when both threads' heads are ready, the thread that did not take that
  port's last head slot goes first, and thread 0 goes first after reset. While
  the watchdog is open, a uop that parks while its thread has no oldest parked
  load (a uop marked through a load that parked and was released since) is
  released at once, and so is its queue, which stays released until it is empty.
  While the watchdog is tripped, a park into a released queue
  waits for the watchdog's next release.

Watchdog
  Any cycle with no issue, or with an issue that is not a replay, sets the count
  to 0. A port's own count rises in a select cycle S in which its issue queue has
  an entry that the select could take and a late replay, an early replay or a
  replay-queue head takes the slot, and any other select cycle sets it to 0. On
  the load port an entry counts only while a load slot is free. A replay claim
  that parks takes the slot as well, although the slot stays empty. The counts run only while
  the watchdog is open and enabled, and all restart at 0 when it trips. Clearing
  the enable stops the counts and so any new trip, but a trip that has begun runs
  to its end. The
  watchdog trips in the cycle any count reaches ``WD_LIMIT`` (a limit of
  0 acts as 1), and ``disp_ready`` falls in the next cycle. "No replay in flight"
  means that no uop is between its select and its late decision. A pass that
  parked at its early decision has left and is not in flight. The condition
  is seen at the end of cycle c and the release acts from c+1. While the
  watchdog stays tripped, a uop that parks again after that release is released
  the next time the condition holds. Dispatch opens in the cycle after the first
  cycle, from the release on, at the end of which all eight replay queues are
  empty, so two cycles after the release condition at the earliest. Bit 16 of
  ``WD_STATUS`` clears and the trip count counts one together, at the edge that
  ends that cycle.

Flush
  Every removal happens in f+1. A removed uop drives no bus in f+1 or later, so a
  uop selected in f does not broadcast in f+1. A flushed replay-queue word is
  dropped when it reaches the head, at the head's pace (the next word follows
  from S+4), whether or not its queue is released. A dispatch in the cycle of a flush counts toward the next flush. A
  park decided in f is stamped with the epoch before the flush of f, and one
  decided in f+1 with the epoch after it. A head written back at the tail counts
  as a park in the cycle S in which it leaves the head, both for the epoch's
  advance and for its new stamp.
  A park decided in f, and a head written back at the tail in f, count toward
  the flush of f, so that flush advances the epoch even when no dispatch came
  since the previous one. A word that the flush covers is then dropped at its
  head, so the ROB never sees the uop issue again and the load-store unit gets
  no later pass of a load that parks in f.
  ``disp_ready`` is low on every lane in c+1 when, at the end of c, a word of
  either thread in its replay queues carries that thread's epoch plus 1 (mod 4).
  Flushed words count until they leave.
  A flush that would advance the epoch waits when, at the end of f, a word of
  its thread carries the epoch plus 1. It removes its uops in f+1 as any flush
  does, and from f+1 every parked word of the thread younger than its ROB id is
  dropped at the head, whatever the word's epoch. Later flushes of the thread
  join the waiting one, which then keeps the oldest of their ROB ids. The epoch
  advances, keeping that ROB id, in the first cycle c such that at the end of
  c-1 no word of the thread carries the epoch plus 1, and a flush that acts in c
  joins that advance.
  When a thread's epoch advances in a cycle c (in f+1 for the flush of f)
  while, at the end of c-1, a word of the thread carries the epoch plus 2, the
  parks and head write-backs of the thread in c take the epoch before the
  advance, and a flush of the thread that acts in c+1 joins the new epoch. A uop
  can move in c, and the flush of c does not remove it, so that flush must not
  wait, because a waiting flush covers every parked word.

Resets
------

Each clock domain has its own reset. Both reset inputs are synchronized inside
the block with two flip-flops, so a reset takes effect at the second rising edge
of its clock after the input falls and ends at the second rising edge after it
rises. Hold each reset low for at least four cycles of its clock.

- While the core reset is active, from the cycle that starts at that second
  edge, ``disp_ready`` and ``iss_valid`` are low,
  every uop, load slot, replay queue and register is cleared, and the register
  port serves no access. An access that was served before the core reset is
  still acknowledged. A register request that is pending when the core reset
  ends is then served.
- While the register port reset is active, from the ``reg_clk`` cycle that starts
  at that second edge, ``reg_ack`` is low and requests are
  ignored. The core runs on. An access that was in progress is abandoned, and a
  write of it may or may not take effect.

A request raised in the first ``reg_clk`` cycle after the register reset ends is
served. A uop offered in the first cycle in which ``disp_ready`` is high after the
core reset is accepted.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, keeps
them stable while ``reg_req`` is high, and drops ``reg_req`` after it sees
``reg_ack`` high. The block raises ``reg_ack`` when the access is done, with
``reg_rdata`` valid for a read while ``reg_ack`` is high, and drops ``reg_ack``
after ``reg_req`` has fallen. An access takes about 4 ``reg_clk`` cycles and 4
``clk`` cycles each way.

A write and a hardware update of the same register in one ``clk`` cycle give the
written value. A read returns the value at one ``clk`` edge during the access.

======  ================  ====  ==========  ==============================================
Index   Name              Acc   Reset       Fields
======  ================  ====  ==========  ==============================================
0x00    ``ID``            RO    0x52530001  identification
0x01    ``CONTROL``       RW    0x1         bit 0: watchdog enable
0x02    ``WD_LIMIT``      RW    0x400       bits 15:0: limit in cycles
0x03    ``WD_STATUS``     RO    0x0         bits 15:0: trip count; bit 16: tripped now
0x10+   ``COUNT``         RW    0x0         bits 15:0: replay counter, wraps
0x30    ``QUEUE_OCC``     RO    0x0         byte p: entries held in issue queue p
0x31    ``RQ_OCC_T0``     RO    0x0         byte p: uops in thread 0's replay queue p
0x32    ``RQ_OCC_T1``     RO    0x0         byte p: uops in thread 1's replay queue p
0x33    ``SLOTS``         RO    0x0         bits 15:0 slots held, bits 31:16 slots failed
======  ================  ====  ==========  ==============================================

Other bits read 0, and writes to them are ignored. ``QUEUE_OCC``, ``RQ_OCC_T0``,
``RQ_OCC_T1`` and ``SLOTS`` may show a change up to two cycles before or after the
cycle that the cycle rules give for it, and which free slot a load takes is free.

The counters lie at index ``0x10 + 8*kind + 2*port + thread``, where kind 0 counts
early replays, 1 late replays, 2 parked uops and 3 released uops. Kinds 0, 1 and
3 count a pass in the cycle it is on ``iss_*``, so a replay that a flush removes
before it issues is not counted. Kind 2 counts a park when its word is written,
two cycles after the decision. A write sets the counter. Reads of other indices return 0, and writes to them and to RO registers
are ignored.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 2
hold the ``clk`` flip-flops and chain 3 the ``reg_clk`` flip-flops. Each chain
inverts at every ASAP7 scan flip-flop, so the data at ``scan_out`` is the shifted
pattern inverted or not according to the chain's length, which the flow reports.
In functional mode ``scan_en`` must be 0.
