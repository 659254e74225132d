Rosebud-RS verification
=======================

The block is verified at its ports against ``doc/interface.rst``. The reference
model (``model/rosebud.py``) is written from that text alone and gives the
expected issue trace of each directed case in ``tests/cases/``. The
self-checking testbench (``tb/``) is written from the same text by someone other
than the RTL's author. It drives the dispatch link, the verdicts, the writeback
tags, fills, flushes and the register port, and its scoreboard holds the RTL to
the cycle rules, so it also judges random traffic for which no trace exists.

Testbench runs
--------------

The twelve runs are listed in ``design.json``. ``make sim`` runs them in
Verilator, and the sign-off command runs them on the RTL and on the synthesized
and routed netlists.

=====================  ==============================================================
Run                    Contents
=====================  ==============================================================
``+test=workload``     sustained replay-free traffic on both threads, throughput
                       figures and the activity for power
``+test=cases``        every directed case, trace against ``.expect``
``+test=chains``       dependence chains with consumers 1 to 20 cycles behind,
                       same-cycle tag reuse across lanes
``+test=replay``       early, late and L2-miss failures, marks, writeback tags of
                       passes that are marked afterwards
``+test=park``         parking, release, head write-back, kept L2 misses, 60 parked
                       loads of one thread on the load port
``+test=flush``        flushes in every stage, epochs round the wrap, a flush before
                       and after a head write-back
``+test=watchdog``     livelocks, the per-port starvation count, a limit of 16,385,
                       ``CONTROL`` cleared 0 to 36 cycles after a trip
``+test=resets``       each reset alone in mid-traffic, an access in the first cycle
                       after it, the register reset stepped over the phases of
                       ``reg_clk`` around ``reg_ack``, the core reset at six phases
                       of ``clk`` with a uop offered on every lane
``+test=regs``         the register map through the four-phase port, ``WD_STATUS``
                       read back to back across about 45 reopenings
``+test=random``       random mixes with every event on both threads, seeds 1, 2
                       and 9
=====================  ==============================================================

``make sim`` also binds the invariant checks of ``tb/rosebud_invariants.sv``
into the RTL, so that every run of it asserts the invariants that the equivalence
of the surviving mutants rests on (see Coverage and mutants). They look at
registers inside the design, so they are left out of ``design.json``. The
sign-off command's bench must not reach inside the design and also runs on
netlists, and its runs do not include these checks.

Besides each run's own checks, the scoreboard checks in every run that rename
moves uops in program order, holds at most 60 uops of a thread on one port,
never fills a replay queue past 64 words, and that every uop that moved retires
or is flushed. ``tests/tb/broken_design.sh`` plays each check against a copy of
the RTL or the bench with one fault put in. On the bench of commit 67dce96 all
twelve faults were caught, and the unbroken design passed the same four runs.

Epoch-wrap hold
---------------

The scoreboard keeps each thread's flush epoch and the stamp of every parked
word, and expects ``disp_ready`` low on every lane while a word carries the epoch
after its thread's (Rosebud-RS interface, section "Cycle rules", Flush). A head
written back at the tail counts as a park, but the bench cannot see the
write-back itself. A flush that follows no dispatch and no park, when a released
word may already have been written back, is therefore left open. The scoreboard
carries both outcomes of up to six such flushes of a thread and drops every
combination that ``disp_ready`` contradicts.

The earliest write-back of a word follows from its release and the head's pace.
Every word that parked ahead of it leaves the head first, one every four cycles.
From that cycle on, the word may carry any later stamp.

The bench also learns of write-backs from the issue order. When a released uop
leaves its queue ahead of a uop that parked before it, the earlier uop was
written back between its earliest write-back and four cycles before the later
uop's select. One of the thread's flushes from the start of that window up to the
first flush after its end must then have advanced the epoch, and the check fails
when no combination left has such an advance. When no flush has come since the
start of the window, the write-back counts toward the next flush as a dispatch
does.

``+test=flush`` plays the situation of the directed case
``epoch_advance_write_back`` seven times, with the flush that follows no dispatch
placed from two cycles before the write-back to four cycles after it. Its earlier
sequence of flushes in a row, which is meant to take the epochs round the wrap,
renamed all six filler uops at once, so the first flush removed the other five
and the epoch advanced only once. Each filler is now renamed after the previous
flush, and dispatch is held from the third advance until the fill has released
the parked load and it has left its queue.

The fault ``write_back_no_advance`` of ``tests/tb/broken_design.sh`` is a copy of
the RTL in which a head written back does not count toward the epoch's advance.
We played it with ``tests/tb/broken_design.sh write_back_no_advance`` (the flush
run), and ran the cases run on the same copy by hand. The bench of commit cb0e7e8
was built against the same copy for comparison.

=======================  ==========================================  ==========================================
Bench                    ``+test=flush``                             ``+test=cases``
=======================  ==========================================  ==========================================
commit cb0e7e8           passes                                      ``epoch_advance_write_back`` differs, and
                                                                     the scoreboard does not object
this bench               fails in cycle 5228: ``disp_ready`` fits    ``epoch_advance_write_back`` differs, and
                         no epoch advance after a head written       the scoreboard objects at its cycle 42 in
                         back                                        the same words
=======================  ==========================================  ==========================================

On the unbroken RTL, the twelve runs of ``make sim`` passed and took 25.1 s
together, ``make check-cases`` matched all 52 cases and ``make model-test``
passed its 22 tests.

Flush-cycle rules
-----------------

A park decided in the cycle f of a flush, and a head written back at the tail
in f, count toward the flush of f (Rosebud-RS interface, section "Cycle rules",
Flush). The scoreboard already counted a park known at its decision that way.
When it learns of a write-back from the issue order, the window of the write-back
now ends at the first flush in or after its last possible cycle, where it used to
end at the first flush after it, so a flush in that very cycle must have advanced
the epoch. Five directed cases cover the rules:

==================================  ===========================================================
Case                                What shows the outcome
==================================  ===========================================================
``flush_cycle_park_hold``           a load parks in the cycle of a flush that follows no
                                    dispatch, and two later flushes wrap the epoch onto it,
                                    so dispatch is held until it leaves
``flush_cycle_park_drop``           the flush of the park's cycle covers the load, whose word
                                    is dropped at its head after the release
``flush_cycle_write_back_hold``     as ``epoch_advance_write_back``, with the flush in the
                                    cycle of the write-back
``flush_cycle_write_back_drop``     the flush of the write-back's cycle covers the word, which
                                    is dropped when it reaches the head again
``flush_cycle_same_cycle_park``     store 03 decides its replay in the cycle in which load 02
                                    parks on an L2 miss and a flush removes both. The store
                                    parks, and its word keeps the parking period open long
                                    enough that load 04, renamed after the flush, parks too
==================================  ===========================================================

Three faults in ``tests/tb/broken_design.sh`` keep these checked. Each is a copy
of the RTL: ``park_next_flush`` delays the park's count toward the epoch by one
cycle, ``write_back_next_flush`` does the same for a head written back, and
``same_cycle_skips_flushed`` leaves a load that the flush of the same cycle
covers out of the same-cycle compare. We played each on ``+test=cases`` with
``tests/tb/broken_design.sh park_next_flush write_back_next_flush
same_cycle_skips_flushed``, and ran ``+test=flush``, ``+test=park`` and the three
random runs on the same copies by hand. The script now plays
``write_back_next_flush`` on ``+test=flush``, so that it checks the scoreboard
rather than the traces. For that fault we also built the bench of commit a1ab1d7
against the same copy.

============================  ==================================================  ==========================================
Fault                         ``+test=cases``                                     ``+test=flush``
============================  ==================================================  ==========================================
``park_next_flush``           ``flush_cycle_park_hold`` and                       passes
                              ``flush_cycle_park_drop`` differ, and the
                              scoreboard objects in both
``write_back_next_flush``     ``flush_cycle_write_back_hold`` and                 fails in cycle 5163: a head written back
                              ``flush_cycle_write_back_drop`` differ, and         in 5156, but ``disp_ready`` fits no epoch
                              the scoreboard objects in both                      advance
``write_back_next_flush``,    the same two cases differ, and the scoreboard       passes
bench of a1ab1d7              objects only in ``flush_cycle_write_back_drop``
``same_cycle_skips_flushed``  ``flush_cycle_same_cycle_park`` differs (load       passes
                              04 replays in 42), and the scoreboard does not
                              object
============================  ==================================================  ==========================================

``+test=park`` and the three random runs passed with each of the three faults,
so only the directed cases catch the park fault and the same-cycle fault.

The whole of ``tests/tb/broken_design.sh``, run on the bench of commit 58584f2,
caught all 16 faults, and the unbroken design passed its four runs. A seventeenth
fault, ``marks_three_late``, was added later: a load sent by a mark takes its
failed, landing and late-kind masks three cycles late. Run alone
(``tests/tb/broken_design.sh marks_three_late``) on the bench of the release, it
was caught by ``+test=replay`` in cycle 962, where uop 279 issued again after a
pass that had passed every check. The whole script at commit f663e30 then caught
all seventeen faults, and the unbroken design passed its four runs (60 minutes on
two cores). An eighteenth, ``early_decision_mark_replays``, puts back the early stage's
park marks as they were before PF-06 was mended. At commit bd9cd67 the whole script caught
all eighteen, this one on both new directed cases, and the unbroken design passed its four
runs (54 minutes on three cores beside a sign-off run). A nineteenth,
``l2park_decided_replays``, takes out the early stage's kept compare with a load that parks
on an L2 miss, as before PF-07 was mended. At commit 4874578 the whole script caught all
nineteen, this one on both new directed cases, and the unbroken design passed its four runs
(26 minutes on three cores beside a sign-off run).

On the RTL as committed, the twelve runs of ``make sim`` passed and took 20.9 s
together, ``make check-cases`` matched all 57 cases and ``make model-test`` passed
its 22 tests.

Reset entry, watchdog enable and WD_STATUS
------------------------------------------

A reset takes effect at the second rising edge of its clock after the input
falls (Rosebud-RS interface, section "Resets"). The scoreboard now expects
``disp_ready`` and ``iss_valid`` low from the cycle that starts at that edge,
where it used to start one cycle later, and this holds for every core reset in
every run. ``+test=resets`` lets ``rst_n`` fall at six phases of the ``clk``
cycle (1, 3, 6, 10, 13 and 15 sixteenths after the rising edge) in replay-free
traffic of four uops a cycle, and offers a uop on every lane from the fall to the
last cycle of the reset, so that a lane that is ready in the first reset cycle
moves a uop. The register reset is played 80 times in the same run. In 24 trials
it falls 0.1 to 5.85 ns after the falling edge of ``reg_clk`` at which a read's
request fell with ``reg_ack`` high. In 56 trials it falls 0.1 to 27.6 ns after
the read's request rose, which covers the whole access. ``reg_ack`` must be low
in the ``reg_clk`` cycle that starts at the second rising edge after the fall and
until the reset ends, and a read of ``ID`` raised in the first cycle after the
reset must return ``ID``. The run fails when no trial found ``reg_ack`` high at
the fall, or when in no trial ``reg_ack`` rose at the first edge after the fall.

Clearing ``CONTROL`` stops the counts but not a trip that has begun (section
"Cycle rules", Watchdog). In ``+test=watchdog`` four loads of both threads fail
their early check 30 times each with a limit of 1, so the watchdog trips again
and again, and ``CONTROL`` is written 0 from 0 to 36 cycles after the first trip,
in steps of 3. While ``disp_ready`` is low on every lane, a uop must issue at
least every 13 cycles. A pass is in flight up to its late decision in I+9, the
release follows in I+10, and a loaded head selected then issues in I+13, while
with every queue empty dispatch opens in I+11 instead. Once the write is done,
``WD_STATUS`` must read the trips seen with bit 16 clear, and a load that
replays alone must not close dispatch.

``WD_STATUS`` counts a trip at the edge at which its bit 16 clears (section
"Cycle rules", Watchdog). ``+test=regs`` reads it back to back while loads that
fail their early check 6 to 10 times trip the watchdog with limits of 1 to 4. A
read must return a value that the register held in a cycle from the one before
the first ``clk`` edge of the access to the one after its last, with bit 16
free in the cycle of a trip and the next, and no read may return an earlier
value than the read before it. The run fails when no read spans a reopening.

The scoreboard was brought in line with the amended interface in these points:

- The watchdog count stays at 0 while the enable is clear. A write of
  ``CONTROL`` takes effect at some edge of its access, so from its request until
  the count is next 0 the scoreboard takes trips from ``disp_ready`` instead of
  predicting them.
- The watchdog is open in the cycle in which dispatch opens, so a replay decided
  in that cycle replays, and a replay that issues in it counts toward a new
  trip, which can then come in that very cycle.
- A flush that would advance the epoch waits while a word carries the epoch
  plus 1, and the scoreboard cannot see when that word leaves its head. A flush
  that may find such a word therefore leaves the thread's epoch unknown, which
  stops the epoch-wrap hold check until the thread's queues are empty.
- The write-back tag was already kept only by a pass with ``wb_wake`` and
  ``dst_valid`` set, and the bench's load-store unit sends tags only for such
  loads, so this rule needed no change.

Each new check was seen to fail on the RTL as committed. Because the reset check
fires at the first core reset, the register trials and the six phases were
played on copies of the bench in which the earlier checks only printed.

==========================  ===========================================================
Check                       First failure on the RTL as committed
==========================  ===========================================================
core reset, every run       ``+test=resets`` cycle 502: ``disp_ready`` is 1100 in the
                            first cycle of the reset (``+test=cases`` in cycle 27)
core reset at six phases    all six phases: ``disp_ready`` and ``iss_valid`` are 1111
                            in the first cycle of the reset, and the four uops move
register reset, ack high    all 24 trials: ``reg_ack`` is 1 in the cycle that starts
                            at the second edge
register reset, read        43 of 56 trials, from 6.1 ns after the request rose
``CONTROL`` cleared         ``+test=watchdog`` cycle 18082: no uop issued from 18069,
                            with the write started in the trip cycle 18065
``WD_STATUS`` reads         ``+test=regs`` cycle 16510: 00000001 read in cycles 16477
                            to 16490, across the reopening of 16481, and 00000020
                            after 0001001f later in the run
==========================  ===========================================================

On the RTL as mended for these rules (commit 1125c02), all twelve runs of
``make sim`` passed in 11.5 s together, and again with a 1.000 ns clock.
``+test=resets`` took 1.0 s, ``+test=watchdog`` 2.4 s and ``+test=regs`` 0.7 s.

Flush epochs and write-back tags
--------------------------------

Three directed cases cover the flush that waits and the write-back tag of a load
without a destination. Each was played by ``+test=cases`` on the RTL of commit
1f619da (with that commit's bench) and on a copy of the mended RTL without the
rule that lets a flush join after an advance.

=========================  ============================================================
Case                       Result without the rule
=========================  ============================================================
``flush_epoch_wait``       1f619da: load 02, flushed in cycle 26, issues in 95 after
                           the epoch wrapped onto its word
``ldwb_no_destination``    1f619da: ALU uop 03 issues in 19, three cycles before the
                           write-back of load 02, whose tag load 01 kept
``flush_after_advance``    no join after an advance: load 10 is dropped at its head
                           and never issues again (passes on 1f619da, which never
                           waits)
=========================  ============================================================

The model's own tests add 300 random flush sequences, in which the model checks
every drop at a head against its own record of which flushes covered the word
(``test_flush_epochs_agree_with_flushes``). The model without the wait failed on
seed 18, and the model without the join on ``flush_after_advance``.

Marks at the early decision
---------------------------

Two directed cases cover a load that parks in the early-decision cycle of a uop that
it marks, when that decision sends the uop to replay. In both, a parking period is kept
open with load 0a as its reference while 0a has retired, and the marked uop 8a lies 128
ids past 0a, so the period's compare does not park it. In
``early_decision_park_mark_lost`` load 89 parks on an L2 miss and its park takes the
load port's slot from 8a's early replay, so 8a parks at its late claim. In
``early_decision_park_mark`` load 89 parks under the period after a late failure, and
store 8a parks at its early claim. Both were played by ``+test=cases`` on the RTL of
commit a3d8e0a.

=================================  ======================================================
Case                               Result on a3d8e0a
=================================  ======================================================
``early_decision_park_mark_lost``  load 8a issues again in 128 (``iss_replay`` 1), its
                                   late replay, and parks only at that pass
``early_decision_park_mark``       store 8a issues again in 123, its early replay
=================================  ======================================================

The scoreboard keeps such a load among the pass's marking loads, so that a random run
also expects the park. The model's ``test_early_decision_mark_parks`` checks both parks
and failed on the model of a3d8e0a.

Replays decided in the cycle of an L2-miss park
-----------------------------------------------

Two directed cases cover a uop whose replay is decided at its early decision in the
cycle in which an older load of its thread parks on an L2 miss, when the uop goes round
the late loop. Both keep the parking period of ``early_decision_park_mark_lost`` open
with load 0a as its reference while 0a has retired, and the uop lies more than 127 ids
past 0a, so the period's compare does not park it. In ``l2park_early_slot_lost`` load 89
parks and its park takes the load port's slot from the early replay of load 8a, which
has no sources. In ``l2park_late_mark`` load 8a fails late and marks load 8d, whose
early replay is therefore decided through the late loop in the cycle in which load 87
parks. In both the uop parks at its late claim. Both were played by ``+test=cases`` on
the RTL of commit cfdbab3.

==========================  ===================================================
Case                        Result on cfdbab3
==========================  ===================================================
``l2park_early_slot_lost``  load 8a issues again in 128 (``iss_replay`` 1)
``l2park_late_mark``        load 8d issues again in 131 (``iss_replay`` 1)
==========================  ===================================================

The scoreboard keeps, with such a pass, the compare with the load that parked in the
cycle of its early decision, and requires the park at its late claim. The model's
``test_l2park_decided_replay_parks_late`` checks both parks and failed on the model of
cfdbab3.

Coverage and mutants
--------------------

The figures come from the whole sign-off of run 17 (RTL of commit b6cefce, bench of
commit 67dce96), and the last column from the whole sign-offs of the release runs,
run 19 at commit 41732ee, run 20 at commit 7b69bc4 and run 22 (the shrunk revision) at
commit 979ffbf, which gave the same figures.
Their bench adds the directed cases of the flush-cycle rules,
``released_store_dst`` and ``released_store_flush``, and the epoch-wrap hold check
above.

=============================  ==============  ==============  ==============  ==========
Measure                        Run 17          Runs 19, 20     Runs 27, 28     Bar
=============================  ==============  ==============  ==============  ==========
Lines                          100%            100%            100%            90%
Branches                       99.65%          99.65%          99.65%          90%
Mutants killed, whole draw     27 of 30        28 of 30        28 of 30        26
Mutants killed, control logic  17 of 20        17 of 20        16 of 20        14
=============================  ==============  ==============  ==============  ==========

The whole sign-offs of runs 33 and 35 (commit bd9cd67, with the mend of PF-06 and the bench
that expects its park) gave the same figures as runs 27 and 28: 100% of lines, 99.66% of
branches, 28 of 30 mutants, and 17 of 20 in control logic at 1.067 ns and 16 of 20 at
1.000 ns, with the same survivors.

The 1,000 MHz grade's whole sign-offs (run 27, and run 28 under ``--release``)
run the same bench with the grade's period of 1.000 ns. They kill the same
mutants but 95, which survives there (section "Known weaknesses").

The one branch not reached is the then-arm at ``rosebud_slot_claim.sv`` line 65.
Run 17's sign-off left six survivors: 6, 12 and 24 in the whole draw and 90,
102 and 108 in control logic. Mutant 6 is now killed by ``released_store_flush``
(below). For the other five we argue that no legal input tells them from the
RTL. We checked each argument against the RTL, and each rests on an invariant of
the design that ``make sim`` now asserts in all twelve runs. An assertion that
held shows that the invariant held in those runs. It is not a proof. No tool has
proved any of the five equivalent, and no formal proof was tried.

======  ==========================================  ===============================================
Mutant  Change                                      Invariant asserted
======  ==========================================  ===============================================
12      bit 13 of the freed-slot clear is set in    a core-reset edge leaves no held, resting or
        every cycle after a core-reset edge         failed load slot, no pass in R, M or the issue
                                                    register, no shadow record, no ready-table
                                                    record and no issue-queue entry
24      a kept L2 miss in load slot 14 is dropped   load slots 14 and 15 are never taken
90      the carried-park flag of port 3 is set      a pass in R whose mask holds a slot that parks
        whenever a slot in the pass's mask parks    in that cycle is marked through a parked slot
                                                    when it leaves the issue register
102     an L2 miss of a load that is first marked   no record reaches its late decision unmarked
        in its late decision cycle parks            with a failed slot in its mask
108     one ready-table record of bus 3 is not      a core reset spans at least two clock edges,
        cleared by the core reset                   and no ready-table record is valid after a
                                                    core-reset edge
======  ==========================================  ===============================================

Mutant 12 differs from the RTL only in the cycles that follow a core-reset edge,
that is, in a reset after its first cycle and in the first cycle after it. The
block then holds nothing valid, so the masks that the clear acts on belong to
registers that are written again before they are read. The assertion covers the
valid bits named in the table. The dispatch stages and the heads of the replay
queues were only read in the RTL.

Mutant 24 needs the lowest free slot never to be 14. A slot is held from the
select of a load's pass to its late decision 12 cycles later, or one cycle
longer when a mark sends the load to park, and it rests for one cycle after it is
freed. The load port starts at most one pass a cycle, and a park leaves its
late-replay slot empty, so at most 14 slots are held, resting or being taken at
once. The bound is reached: in ten of the twelve runs the most slots held,
resting or taken in one cycle was exactly 14.

Mutant 90 sets the flag for a pass on port 3 whose mask holds a slot that parks
while the pass is in R. That slot fails in the same cycle when its load parks on
its own failure, or one cycle later, while the parked slot is kept, when a mark
sends the load to park. Either way the pass is marked through a parked slot in
M or in the issue register. Such a pass parks at its next decision instead of
replaying, and the flag is read only by a replay claim, so it is never read. This
holds for a released head's pass as well. The runs gave the check 65 such
passes on port 3 (13 in ``+test=park``, 4 in ``+test=flush``, 2 in
``+test=watchdog``, and 11, 17 and 18 in the random runs) and 361 on the other
ports.

Mutant 102 parks a load whose L2 miss comes with a first mark in the same
cycle. A load slot fails at most 10 cycles after its load's pass issued (own late
check in I+9, or a mark that sends it in I+10). Another pass can hold the slot's
bit only after the load's pass drove bus 2 in I+1, so it issues in I+4 at the
earliest and decides late in I+13 or later. A failure of the slot before then
marks that pass on the way. The check is made for every record on every port. On the load port it saw
978 unmarked records with an L2 miss at their late decision.

Mutant 108 leaves one record of bus 3 valid through the first edge of a core
reset. The next edge loads that record from the record before it, which the
first edge cleared, or, for the newest record, from bus 3, which is low because
the first edge also cleared port 3's R register. A core reset therefore clears
it, because ``rst_n`` is held low for at least four cycles (Rosebud-RS interface,
section "Resets") and the core reset spans at least two edges. The earlier
argument, that the record's tag is read only after its producer's dispatch, is
not needed.

The counts above come from the twelve runs of ``make sim`` repeated with
``+invariant_counts``, which prints them at the end of a run. Each assertion
was also seen to fire. ``make sim-invariant-faults`` runs
``tests/tb/invariant_faults.sh``, which builds the bench with the checks against
a copy of the RTL with one planted fault and expects the named check to stop the
run. The RTL itself is never edited.

==========================  ======  ====================================================  ===================  ============================================
Fault                       Mutant  Edit of the copy                                      Run                  Check that fired
==========================  ======  ====================================================  ===================  ============================================
``held_not_reset``          12      the core reset keeps the held slots                   ``+test=resets``     load slot state left after a core-reset
                                                                                                               edge
``highest_slot_first``      24      the free-slot search takes the highest free slot      ``+test=workload``   load slot 14 or 15 taken
``park_mark_dropped``       90      M and the issue register take park marks only from    ``+test=park``       a pass of port 0 with a parking slot in its
                                    the stage before                                                           mask leaves the issue register unmarked
``late_failure_delayed``    102     a load's own late failure reaches the slot state      ``+test=replay``     a record of port 1 first marked in its late
                                    four cycles late                                                           decision cycle
``bus3_records_not_reset``  12,     the core reset keeps every record of bus 3            ``+test=resets``     ready-table record left after a core-reset
                            108                                                                                edge
``single_edge_reset``       108     the core reset lasts one edge                         ``+test=resets``     core reset held for a single clock edge
==========================  ======  ====================================================  ===================  ============================================

A copy with only the record of age 5 of bus 3 left out of the reset, which is
mutant 108 for one age, passed ``+test=resets``. No record of bus 3 of age 4 can
have been valid at a reset edge in that run, or the check would have fired, so
the bench with these checks does not kill that mutant either. Four other faults
aimed at the late-decision check did not fire it in ``+test=replay``:

- Shadow stages 5 to 8 set no late replay on a hit, or see no failed slot. The
  scoreboard stopped both in cycle 120, because uop 20 (thread 0, ROB id 0a,
  port 1) did not replay 12 cycles after its pass.
- The shadow sees failed slots at stage 9 alone, and a failed slot stays failed
  until it is freed. The scoreboard stopped it in cycle 50, because uop 2 replayed
  7 cycles after its pass.
- A load sent by a mark fails its slot three cycles late (the failed mask alone
  takes the mark late). The run passed, and neither the scoreboard nor the check
  objected.

With the checks of commit c7b1f00 on the RTL as committed, the twelve runs of
``make sim`` passed and took 26.9 s together, and ``tests/tb/invariant_faults.sh``
saw all six checks fire. ``make check-cases`` matched all 52 cases,
``make model-test`` passed its 22 tests, and ``tests/tb/broken_design.sh``
caught all 13 of its faults while the unbroken design passed its four runs.

The check reports mutant 6 as bit 30 of ``head_info[head_thread]`` inverted at
``rosebud_slot_claim.sv`` line 110, in the store-address port's claim. The bit
number is that of the wire that synthesis built for the head's fields, not that
of ``uop_info_t``. In the check's mutated netlist this wire has 37 bits, because
``word`` and ``slot`` are left out: the thread in bit 36, then the ROB id, ``dst``,
``dst_valid``, ``wb_wake``, the two source waits and the mask in bits 15 to 0.
Bit 30 is therefore bit 2 of the ROB id. The mutant gives a uop that is released
on port 3 the wrong ROB id from its select to the end of its shadow. Its payload
on ``iss_uop`` comes from its payload word and stays right. The ROB id of a pass
is used only in the flush compares of R, M, the issue register and the shadow,
and in the park compares against the thread's oldest parked load.

The directed case ``released_store_flush`` flushes a released store-address uop
on its way to issue, with the flush boundary between the true ROB id and the one
with bit 2 inverted. In each thread a load parks on an L2 miss, and a
store-address uop and its consumer are marked through the load's slot and park.
In thread 0 the store is 02, and the flush behind 03 comes in cycle 35, in which
the released store takes port 3. The store is older than 03, so it stays and
issues in cycle 38. In thread 1 the store is 06, and the flush behind 05 in cycle
41 removes it from the issue register. With bit 2 inverted, thread 0's store is
taken for 06 and removed, and thread 1's store is taken for 02 and issues after
its flush.

We ran the mutants check's own testbench, which holds the mutated netlist and
was built from the bench and RTL of commit 67dce96, from the repository's root,
so that it plays the directed cases as committed here. Each run was
``+test=cases`` with Verilator seed 1 or 2 and a 1.067 ns clock, and
``+signoff_mutant=150`` selects no mutant.

=========================  ======================  ========================  ==========
Run                        ``released_store_dst``  ``released_store_flush``  Result
=========================  ======================  ========================  ==========
``+signoff_mutant=150``    match                   match                     BENCH PASS
``+signoff_mutant=6``      match                   differs                   BENCH FAIL
=========================  ======================  ========================  ==========

With mutant 6, thread 0's store is missing from cycle 38, and the scoreboard
objects to thread 1's store on ``iss_*`` in cycle 42, after its flush. Each
thread's half of the case, played alone as a case of its own, also failed with
mutant 6 and passed without a mutant. On the RTL as committed, the twelve runs
of ``make sim`` passed and took 24.0 s together, ``make check-cases`` matched
all 52 cases and ``make model-test`` passed its 22 tests. The later run of the
mutants check with this bench (the last column of the table above) no longer
lists mutant 6 among its survivors.

The directed case ``released_store_dst`` came from reading bit 30 as bit 1 of
``dst``, and it does not kill mutant 6. It stays because it covers the released
store's broadcast on bus 3. In each thread, load 01 parks, store-address uop 02
and its consumer 03 park behind it, and a second consumer 04 is dispatched
while the store's tag reads not ready. The store's released pass is then the
only broadcast that wakes 03 in its head entry and 04 in its issue queue, both
one cycle after the store issues. With bit 1 of ``dst`` inverted in that claim
in an uncommitted copy of the RTL, ``+test=cases`` failed on
``released_store_dst`` and on ``released_store_flush``, whose thread 0 consumer
waits for the same broadcast. The same copy also failed ``+test=park``,
``+test=flush``, ``+test=watchdog``, ``+test=resets`` and the three random runs,
because a wrong tag leaves consumers asleep in much of the bench's traffic. A
wrong ROB id shows only when a flush lands in those few cycles with its boundary
between the two ids, which no run of the bench had produced.

Known weaknesses
----------------

- A copy of the RTL in which a load sent by a mark fails its slot three cycles
  late passes every run. In ``rosebud_load_slots.sv`` the copy delays
  ``early_marked`` and ``late_marked`` by three registers in the assignment of
  ``failed`` alone, while the landing and late-kind masks take the mark in its
  own cycle. All twelve runs of ``make sim``, with the invariant checks, passed
  on it. No directed case covers it, and whether the ports can show it has not
  been decided. The copy in which all three masks take the mark three cycles
  late fails ``+test=replay`` (cycle 962) and the random runs with seeds 2
  (cycle 6308) and 9 (cycle 4522); ``tests/tb/broken_design.sh`` keeps it as
  ``marks_three_late``.

- A park whose outcome the scoreboard learns only after the flush of its
  decision cycle (a watchdog trip found three cycles late, an early replay found
  to be deferred) still leaves the thread's epoch open instead of counting toward
  that flush, and so does a write-back that may have come in the cycle of the
  previous flush. The epoch-wrap hold of that thread then goes unchecked until
  its queues are empty.
- Where the scoreboard cannot tell whether a thread's parking period has ended,
  it accepts either a park or a replay for the uops in question. The reference
  model decides exactly, but it cannot run beside the bench, which may use
  neither DPI nor files, and its rule needs the cycle in which each flushed word
  is dropped and each head is written back, which no port shows. The decision
  stays open from the first cycle in which every parked word of the thread has
  been released and may have left its head until its queues are seen empty, and
  for four cycles per flushed word while flushed words drain. The directed cases
  are compared exactly against the model. In the runs of ``make sim`` above the
  bench printed these counts of replay decisions left open:

  ==============================  =====
  Run                             Open
  ==============================  =====
  ``+test=cases``                 3
  ``+test=flush``                 11
  ``+test=park``                  43
  ``+test=resets``                13
  ``+test=watchdog``              130
  ``+test=random +seed=1``        242
  ``+test=random +seed=2``        279
  ``+test=random +seed=9``        154
  other runs                      0
  ==============================  =====
- The RTL's same-cycle compare of the parking period also takes a load that is
  removed in its own decision cycle, by the flush of the cycle before. Every uop
  that the compare could make park in that cycle is younger than the load and was
  renamed before that flush, so the flush removes it in the same cycle and
  nothing can be seen at the ports. No case or check covers it.
- When a failure's kind is learned late, marks that it already made on other
  uops are not redone in the scoreboard.
- Random seeds other than the three of ``make sim`` are not run in CI. Of seeds
  10 to 209 of ``+test=random`` on the RTL of commit 93d1748, four fail on the
  scoreboard: 39, 137, 183 and 186. In 137, 183 and 186 the scoreboard requires
  the park of a replay decided two or three cycles after the thread's parking
  period ended, because it learns that a head left only when the head's pass
  issues, three cycles after its select, and it does not undo that park. Seed
  39 fails on a store that parked in 11859 and issued from its queue in 11883
  without a release that the scoreboard saw, and has not been analysed. The RTL
  of a3d8e0a fails the same four and 69 and 77, the two that PF-06 explains.
- Once a released word may have been written back, its stamp may have changed,
  so it can no longer force the epoch-wrap hold and only allows it. When more
  than six flushes of a thread are left open while its queues hold words, the
  scoreboard stops checking that thread's hold until the queues are empty, as it
  did for every such flush before.
- The random runs seldom leave a flush open. In the runs of ``make sim`` above,
  only ``+test=cases`` (4 cycles) and ``+test=flush`` (41 cycles) checked
  ``disp_ready`` against more than one outcome.
- The order of the words in a replay queue is taken from the decision cycle and
  the slot of each park. The interface fixes the head's timing from the decision
  (a uop parked by a decision in S can be a head from S+5), but not the cycle of
  the queue write itself.
- A dump of a long random run cannot be replayed in the model as one case,
  because ROB ids wrap.
- The bench runs ``reg_clk`` at 4.0 ns from a fixed start. At the 1,000 MHz
  grade's period of 1.000 ns its edges therefore keep one phase against ``clk``
  in every run, where at 1.067 ns they drift, so the grade's runs see the
  register port's crossing at one phase only and draw other random streams.
  In the grade's whole sign-offs (run 27, and run 50 of Release 1.4) mutant 95,
  ``carry_now[0]`` of port 3's shadow stuck at 0 in the late carry
  (``rosebud_shadow.sv`` line 254 in Release 1.4), survived all twelve runs. The same bench with ``+period_ns=1.067`` kills it
  in ``+test=replay``, ``+test=flush`` and the random runs with seeds 2 and 9.
  The bench is as released in 1.0 and stays unchanged for the grade, so this
  is a listed miss. A run that starts ``reg_clk`` at other phases, or random
  runs aimed at the store-address port's late carry, would close it.
- After a flush that may wait, the scoreboard leaves its thread's epoch unknown
  until the thread's queues are empty, so the epoch-wrap hold is not checked in
  that time. Which flushes wait and join is checked only through the directed
  cases above and the model's random flush sequences, not in the random runs.
- The register reset trials step the fall over the access but cannot see the
  edge at which ``reg_ack`` would have risen without the reset. That case is
  covered only where a trial's second edge meets it, which the trials in which
  ``reg_ack`` rose at the first edge after the fall place nearby.
- A read of ``WD_STATUS`` is placed in time only by its handshake, so the check
  allows one cycle on each side of the access. A read whose access also spans
  the trip before a reopening can return bit 16 clear with the old count and
  pass. Trips in ``+test=regs`` last about 15 cycles and an access about 14.
- The Murphi models (``make model``) check the kept writeback tag, the kept
  L2 miss and the flush stamp (DR-25) of the second review, and the watchdog's
  hold of a park into a released queue. DR-18 and the parking period's
  compares across a ROB-id wrap lie outside both models (Murphi models of the
  replay protocol, section "What the models leave out").
