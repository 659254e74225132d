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
``+test=flush``        flushes in every stage, epochs round the wrap
``+test=watchdog``     livelocks, the per-port starvation count, a limit of 16,385
``+test=resets``       each reset alone in mid-traffic, an access in the first cycle
                       after it
``+test=regs``         the register map through the four-phase port
``+test=random``       random mixes with every event on both threads, seeds 1, 2
                       and 9
=====================  ==============================================================

Besides each run's own checks, the scoreboard checks in every run that rename
moves uops in program order, holds at most 60 uops of a thread on one port,
never fills a replay queue past 64 words, and that every uop that moved retires
or is flushed. ``tests/tb/broken_design.sh`` plays each check against a copy of
the RTL or the bench with one fault put in. On the bench of commit 2795a7c all
twelve faults were caught, and it has not been run since.

Coverage and mutants
--------------------

The figures come from the whole sign-off of run 17 (RTL of commit b6cefce).

=============================  ==============  ==========
Measure                        Result          Bar
=============================  ==============  ==========
Lines                          100%            90%
Branches                       99.65%          90%
Mutants killed, whole draw     26 of 30        26
Mutants killed, control logic  16 of 20        14
=============================  ==============  ==========

The one branch not reached is the then-arm at ``rosebud_slot_claim.sv`` line 65.
Three of the eight surviving mutants are now killed by later bench checks, seen
on CI's run of the mutants check at commit a7f8934 (27 of 30 and 17 of 20): 2 (a flushed shadow record counted in flight,
so the watchdog release came a cycle late), 9 (a load parked and flushed in one
cycle freed its slot twice) and 103 (bit 14 of the watchdog count). For the
other five we argue that no legal input tells them from the RTL, and none of
these arguments has been proved by a tool:

- 12 sets bit 13 of the freed-slot clear during reset only, when no mask holds
  that slot.
- 24 drops a kept L2 miss in slot 14. The lowest free slot is taken, and no more
  than 14 slots are held or resting at once, so slots 14 and 15 are never used.
- 90 raises the carried-park flag of the store-address port whenever a slot in
  the mask is parking, but then the pass is park-marked and parks anyway, and
  a released head ignores the flag.
- 102 parks an L2 miss of a load marked in its own late decision cycle. A load
  fails its slot at most 10 cycles after issue, and its fastest dependent load
  decides late 13 cycles after that issue, so such a mark cannot come.
- 108 lets one ready-table record of bus 3 survive a core reset. Its tag can
  only be read after its producer's dispatch, whose claim voids the record.

In that CI run mutant 6 survives (bit 30 of ``head_info`` inverted at
``rosebud_slot_claim.sv`` line 110), which run 17's sign-off had killed. The
bench changes since then moved the random traffic that killed it, so it needs a
directed test of its own, which it does not have yet.

Known weaknesses
----------------

- Where the scoreboard cannot tell whether a thread's parking period has ended,
  it accepts either a park or a replay for the uops in question.
- When a failure's kind is learned late, marks that it already made on other
  uops are not redone in the scoreboard.
- After a flush that follows a head write-back, the scoreboard stops checking
  the epoch-wrap hold of that thread until its queues are empty. The directed
  case ``epoch_advance_write_back`` covers that situation instead.
- A dump of a long random run cannot be replayed in the model as one case,
  because ROB ids wrap.
- The Murphi models (``make model``) check the kept writeback tag and the kept
  L2 miss of the second review, but DR-18, DR-25 and the parking period's
  compares across a ROB-id wrap lie outside both models (Murphi models of
  the replay protocol, section "Rules of the second review").
