Rosebud-RS design review
========================

Each row below is a fault found in the plan before design work began, shown by a
concrete failing case and checked against the plan. The plan now carries all the
fixes, and ``doc/specification.rst`` and ``doc/interface.rst`` describe the fixed
design. No target was eased. A later change to the architecture gets the same
review, and its findings are added here.

Cases named ``tests/cases/*.case`` are played by the testbench run
``+test=cases``, and their expected traces come from the reference model
``model/rosebud.py``. All 60 cases of ``tests/cases/index.txt`` match the model
(``make check-cases``), and the RTL gives the expected trace of each. The
other testbench runs are those of ``design.json``, and all twelve pass on the
RTL (``make sim`` at 1.067 and 1.000 ns). Run numbers are those
of ``runs/README.rst``. Run 10 was the first whole sign-off, and run 17 is the
signed-off layout of the frozen RTL, which run 20 rebuilt and signed off again
under the release bars; run 22 signed off the shrunk revision of the same RTL
under them. A row passes only when every test or run in
its "Covered by" column passes.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Producer P is broadcast on bus 0 in cycle 4. Its consumer C, renamed with
       the source not ready, is in D0 in 4 and D1 in 5 and compares only cycle
       5's buses. P's tag is not broadcast again, so C and its thread hang.
     - breaks function
     - Ready table of the 256 tags with nine cycles of bus history, read in D0,
       with bus compares in D0 and D1. A source ready on speculation gets the
       exact mask of the bus that woke it.
     - ``tests/cases/dr01_late_dispatch.case``, bench run ``+test=chains`` with
       consumers 1, 2, 3 and 20 cycles after the broadcast, with and without a
       load in the chain
     - passes
   * - DR-02
     - Load L misses the L1 with a back-to-back chain of eight dependents. At
       the early decision the dependents in S, R and M escape the kill, and the
       youngest wakes a further uop after it. L then passes and the chain keeps
       wrong values.
     - breaks function
     - The slot stays failed until L's next pass drives bus 2. While it is
       failed a bus with its bit wakes nothing, and a uop with its bit is marked
       in S, R, M, the issue register or the shadow.
     - ``tests/cases/dr02_l1_miss_chain.case``, ``+test=replay``
     - passes
   * - DR-03
     - In a pointer chase, load L2 is woken by load L1 but drives bus 2 with its
       own slot bit only. L1 misses and L2 replays, but L2's first pass hit at
       the stale address, so its consumer keeps the wrong data.
     - breaks function
     - Bus 2 carries the load's slot bit together with the union of the load's
       source masks.
     - ``tests/cases/dr03_pointer_chase.case`` (L1 miss) and
       ``tests/cases/dr03_pointer_chase_tlb.case`` (TLB miss), ``+test=replay``
     - passes
   * - DR-04
     - Load L passes its early check and fails its late check. Its marked
       dependents reach their early checks first and replay early, before L has
       recomputed. The same happens behind an early replay that a late replay
       deferred on the same slot.
     - breaks function
     - A uop marked through a slot that failed late, or through a slot that is
       late-only after a deferred early replay, replays at its own late check.
     - ``tests/cases/dr04_tlb_miss_chain.case``, ``dr04_deferred_early.case``
       and ``early_late_collision.case``, ``+test=replay``
     - passes
   * - DR-05
     - L parks with fill tag 3 and its consumer A parks in the ALU0 queue of the
       same thread. Fill 3 releases both, both ports are idle, and A issues in
       the same cycle as L, four cycles before L's data exists.
     - breaks function
     - The head word of each replay queue sits in a flip-flop entry that reads
       the ready table, wakes on the buses and claims a slot only when ready.
     - ``tests/cases/dr05_release_order.case``, ``+test=park``,
       ``+test=watchdog`` for a release after a trip,
       ``model/murphi/messages.m``
     - passes
   * - DR-06
     - A flush in cycle f removed uops from the queues and shadow in f+1, but
       uops in D0, D1, S, R and M and a park in progress escaped and issued with
       reused ROB ids and tags.
     - breaks function
     - The flush is applied in f+1 to D1 (which then holds what was in D0 in
       f), the queues, S, R, M, the issue register, the shadow and the
       replay-queue heads, and frees their payload words and load slots. A
       parked word carries the flush epoch of its park decision.
     - ``tests/cases/dr06_flush_lanes.case``, ``dr06_flush_pipeline.case``,
       ``dr06_flush_replay.case``, ``dr06_flush_parked.case``,
       ``dr06_flush_oldest_parked.case`` and ``dr06_epoch_hold.case``,
       ``+test=flush``, flush checks of ``messages.m``
     - passes
   * - DR-07
     - A secondary L2 miss reports fill tag 3 in I+8, but fill 3 returned in
       I+7. The release finds nothing parked, the load parks in I+11 and waits
       for good, and because nothing loops the watchdog does not trip.
     - breaks function
     - The block keeps the fill tags of the last 16 cycles, and an L2-miss
       verdict whose tag is among them replays late instead of parking.
     - ``tests/cases/dr07_fill_window.case``, ``dr07_fill_at_verdict.case`` and
       ``dr07_two_parked_loads.case``, ``+test=park`` with the fill from 18
       before to 4 after the verdict, deadlock freedom in ``messages.m``
     - passes
   * - DR-08
     - At N = 16 the plan gives 83 flip-flops an entry and about 5,000 hold
       buffers, so about 58,000 cells and 8,000 um2. In 200 x 134 um that is 47%
       before layout growth and over 51% after the shrink.
     - misses a target
     - Reset only control state, size the outline from the placed area with hold
       buffers and taps (213 x 142 um), and expect N at the bottom of its range.
       The specification now estimates 61,700 placed cells at N = 12.
     - ``runs/01_first_synthesis.rst`` (runs 1 and 2, cells by unit and by N),
       ``scripts/check_floorplan.py`` on utilization, sign-off ``size`` and
       ``placement`` checks (run 10, run 17), ``make check-targets``
     - passes at 43.93% (run 17) and 47.80% after the shrink (run 18); the
       frozen RTL synthesizes to 101,042 cells, and the specification's size
       section corrects the planned count to that figure
   * - DR-09
     - Replay row, issue band and payload macros reach about 55 um, and the
       queue logic about 110 um, so a keep-out at 88 to 98 um lies inside the
       load and store-address queues and blocks the M2 and M4 tag buses.
     - costs margin
     - The keep-out moves into the dispatch band at 80% of the height, between
       the lane registers of lanes 2 and 3 and their queues.
     - ``scripts/check_floorplan.py`` on the keep-out's position and blocked
       layers, placed and routed timing in ``runs/03_first_placement.rst`` and
       ``runs/06_first_signoff.rst``
     - passes (sign-off timing of run 10 and run 17)
   * - DR-10
     - About 77 mW in 26,800 um2 is 2.9 W/mm2. The 2.7% of drop reported for
       this kit at 1.6 W/mm2, with one feed point a bump at a 50 um pitch,
       scales to about 4.8% here, and more after the shrink.
     - misses a target
     - M9 pins fed at the crossings of the core's grid every 21.6 um, strap
       widths and pitches stated, and a drop budget for each revision (1.5% for
       the block).
     - sign-off ``ir`` check with the crossings as power sources, on both
       revisions (``runs/06_first_signoff.rst``)
     - passes with the specification's grid: 2.34% on VDD and 2.21% on VSS in
       run 17 and in the shrunk revision (run 18), above the block's 1.5% share
       at the payload macros; 2.2% and 2.3% in run 11
       (``runs/07_specification_grid.rst``), 21.0% and 22.5% in run 10 with the
       old grid
   * - DR-11
     - Sixteen macros 8.36 um wide in the west 90% of a 200 um die leave eight
       channels of 5.5 to 5.8 um, with rows of 1.5 um after halos, for about 320
       hold buffers and 128 tied mask pins a pair.
     - costs margin
     - Wider outline, mirrored pairs sharing a pin channel of 7.02 um, backs
       abutted, all positions stated in the floorplan script, and taps placed
       in the channel rows.
     - global-route overflow in ``runs/05_first_route.rst`` and
       ``runs/06_first_signoff.rst``, ``scripts/check_floorplan.py`` on pairing,
       orientation and channel width, sign-off ``placement`` check for taps (run
       10)
     - floorplan check and taps pass; run 10 left 26 tracks of overflow, and
       run 11 routed with none (``runs/07_specification_grid.rst``)
   * - DR-12
     - Lane 3 and the store-address issue port form the east column, and a
       north or south pin beyond 92% of the width falls outside the shrunk die,
       so it cannot keep its coordinates.
     - misses a target
     - All north and south pins lie in the west 90% of the width.
     - ``scripts/check_floorplan.py`` on pin sides and the 90% rule, the
       shrink's comparison of north, south and west pin coordinates with the
       first revision
     - floorplan check passes; in the shrink of run 18 every north, south and
       west pin keeps its place and the east pins their order (``make
       check-shrink``, run record "Shrink ECO")

Findings of the reference model
-------------------------------

Random stimulus on the reference model, before the replay RTL was judged, found
further faults, and the two Murphi models (``model/murphi/``) found the same
classes with the smallest failing sequences. The fixes of DR-13 to DR-17 are in
``doc/interface.rst``, section "Cycle rules", and in the reference model and
the RTL. Both Murphi models run without error with them and were seen to fail
without them.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - A store-address uop that writes a register fails its own check and
       replays. It holds no load slot, so nothing marks its consumers.
     - none
     - The register that a store-address uop writes depends on its sources
       alone, so its consumers keep a correct value (interface, "Checks and
       replay").
     - model stress checker, ``+test=replay`` (store-address uops that fail on
       their own)
     - passes in the model and on the RTL
   * - B2
     - Load L parks and its fill returns within three cycles, so the thread is
       released before dependent D, marked late through L's slot, reaches its
       replay slot. D issues in the same cycle as L (57 order errors in 1,000
       random seeds).
     - breaks function
     - A uop marked through the slot of a load that parks also parks, and a
       released queue stays released until it is empty.
     - ``tests/cases/dr05_early_fill.case``; model stress, 0 errors in 3,000
       seeds after the fix
     - passes in the model and on the RTL
   * - DR-13
     - One chain sees two failures at different times (load L fails late and
       its replay fails early). ALU uop C replays early, and its replay pass is
       marked when it starts. C's consumer E, already in the late loop, comes
       back at its fixed distance between C's two passes and uses C's marked
       result (33 of 3,000 random seeds).
     - breaks function
     - A mark that reaches a pass already set to replay marks its next pass
       too, which then replays through the late loop.
     - ``tests/cases/dr13_repeated_failure.case`` and
       ``murphi_second_failure.case``, ``pipeline.m``, ``+test=random``; model
       stress: 47 stale orders in 31 of 3,000 seeds before, 18 in 12 after
     - cases, ``pipeline.m`` and ``+test=random`` pass; the stress checker of ``tests/model/test_model.py`` finds no
       stale order at seed 291 or in any of 3,000 seeds with one failed check
   * - DR-14
     - A uop parks ahead of its own older producer in the same replay queue, or
       two queues of a thread wait on each other. The heads wait for good, and
       the watchdog can't help because its count needs issues (7 of 3,000
       random seeds with L2 misses, 23 of 600 with a watchdog limit of 3).
     - breaks function
     - A head whose sources are not ready, while its queue holds further
       released words, is written back at the tail of its queue.
     - ``tests/cases/dr14_head_write_back.case`` and
       ``murphi_head_of_line.case``, ``messages.m``; model stress: 43 stuck uops
       in 10 of 3,000 seeds before, none after
     - passes
   * - DR-15
     - Two uops of one chain are marked by one failure. The older parks because
       its thread is parking, the thread is released, and the younger replays
       late past it (1 of 3,000 random seeds).
     - breaks function
     - A thread keeps parking until its four queues and head entries are empty
       and no uop of it is on its way to park.
     - ``tests/cases/murphi_release_chain.case``, ``pipeline.m``; model stress:
       3 orders in 2 of 3,000 seeds before, none after
     - passes
   * - DR-16
     - Load L is dispatched, a flush that removes nothing advances the epoch, L
       parks, and a second flush that covers L joins the same epoch because
       nothing was dispatched in between. L's word is not dropped and L issues
       after the flush.
     - breaks function
     - The epoch also advances on a flush that follows a park, and a joined
       epoch keeps the older of the two ROB ids.
     - ``tests/cases/murphi_epoch_join.case``, ``flush_cycle_park_drop.case``,
       ``flush_cycle_write_back_drop.case``, ``messages.m``, ``+test=flush``
     - passes
   * - DR-17
     - Load 03 fails late and marks load 05 and 05's consumer 06. 05 parks
       because its thread is parking, and its slot is freed at once, so the
       failure of 05's slot in the next cycle marks nothing. 05 is the last
       word of its thread and ends the parking period when it leaves, and 06
       replays one cycle after 05 instead of four (1 of 3,000 random seeds).
     - breaks function
     - A load that a mark sends to park keeps its slot until its failure has
       marked every holder of its bit, so its consumers park too.
     - ``tests/cases/dr17_period_end_chain.case``, ``mark_ends_at_park.case``
       and ``period_end_without_decision.case``
     - passes on the model and the RTL
   * - DR-18
     - Load 01 fails late twice, and load 02, which takes its address from 01,
       fails early on its third pass. ALU uop 03 reads 02 and 04 reads 03, and
       both are in the late loop. The early failure finds 03's pass already set
       to replay, so it also marks 03's next pass, while 04's pass that starts
       in the same cycle takes the failure itself. 04's next pass carries no
       mark, issues beside 03's marked pass and completes (bench runs chains
       and random, on the RTL and the reference model).
     - breaks function
     - A pass that takes its slot through the early or late loop reads its
       waiting sources in the ready table in its select cycle and is marked
       early when one reads not ready. Each shadow stage keeps the two source
       tags, and the ready table has eight more lookups. ``make synth`` with
       four threads gives 99,750 cells, against 94,790 for the RTL before.
     - ``tests/cases/dr18_carried_mark_consumer.case``, repeated-failure chains
       of ``tests/model/test_model.py`` (stress with six failing uops: 6 stale
       orders in 6 of 3,000 seeds before, none after; with ten: 24 in 15
       before, none after), bench runs ``+test=cases``, ``+test=chains``,
       ``+test=random +seed=1`` and ``+seed=2``
     - passes

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised six more cases, found
without running anything. Each held for the plan as written. DR-19, DR-22 and
DR-23 needed a change of the design, and DR-20, DR-21 and DR-24 were already
handled by rules of ``doc/interface.rst``, which now state them more plainly.
DR-25 was found by random comparison of the reference model with the RTL while
these fixes were tested.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-19
     - Load B takes its address from load A and waits for nothing on bus 2
       (``wb_wake``). A fails late, so B's pass is marked and replays, but the
       load-store unit cannot know this and sends B's writeback tag for the
       first pass. The tag woke B's consumer D with an empty mask, and D
       completed on B's wrong data.
     - breaks function
     - The tag is kept with the pass that issued four to eight cycles before
       and goes out on bus 4 or 5 only when that pass passes its late check.
       The load-store unit sends the tag once for each pass, in I+4 to I+8.
     - ``tests/cases/ldwb_kept_to_late_check.case`` (fails on the RTL before
       the fix), writeback stimulus of ``+test=replay``, the bench's
       dependence check on every writeback consumer, and ``pipeline.m``
     - passes
   * - DR-20
     - Load Y, which takes its address from load X, misses the L1 and parks
       while its thread is parking. X fails late and parks behind Y in the
       same queue. After the release only the head can issue, Y waits for X
       and X waits behind Y.
     - breaks function
     - Already handled by the fix of DR-14: a head whose sources are not ready
       while released words wait behind it is written back at the tail.
     - ``tests/cases/dr14_head_write_back.case`` and
       ``head_write_back_again.case`` (a released load that misses again and
       parks behind its dependent), both passing on the RTL before any change,
       head-of-line stimulus and the silent-queue check of ``+test=park``
     - passes
   * - DR-21
     - Rename offers producer P on lane 0 and its consumer C on lane 1, and
       only lane 1 is ready. C reads the stale ready bit of P's reused tag and
       issues before P. Even when both move together, C reads the table in the
       cycle in which P clears it.
     - breaks function
     - Already handled. Rename moves each thread's uops in program order, so
       C never moves ahead of P, and a dispatch clears its tag before the D0
       reads of the next cycle, so C sees it not ready. Both are stated in the
       interface, sections "ROB ids and age" and "Cycle rules".
     - ``tests/cases/same_cycle_alu_lanes.case`` (passing on the RTL before
       any change), the bench's rename order check and the same-cycle tag
       reuse stimulus of ``+test=chains``
     - passes
   * - DR-22
     - A load misses the L1 and the L2. Its early failure sends it round the
       early loop, and the L2-miss verdict of the first pass comes after the
       second pass has issued. The verdict belonged to a pass that failed
       early and was ignored, so the load circled every seven cycles until the
       fill and never parked.
     - costs performance
     - The L2-miss verdict of a pass that failed early and was not marked is
       kept with the load's slot. The load's next pass that fails a check of
       its own parks on it. A fill with its tag, a mark, a pass or a flush drops
       it.
     - ``tests/cases/l2miss_kept_after_early.case`` and
       ``l2miss_kept_fill_first.case``, pass counts of four loads in
       ``+test=park``, kept L2 misses in ``+test=random``, ``pipeline.m`` and
       ``messages.m``
     - passes
   * - DR-23
     - Thread 0's looping loads and their dependents take every ALU0 slot, so
       the store-data uop that the loads wait for never issues, while thread 1
       keeps issuing new uops on other ports. Each of them set the watchdog's
       count to 0, so it never tripped.
     - breaks function
     - Each port also counts consecutive select cycles in which its queue has
       an entry to take and a replay claim takes the slot. Any count that
       reaches ``WD_LIMIT`` trips the watchdog.
     - ``tests/cases/wd_port_starved.case`` (fails on the RTL before the fix),
       starvation run of ``+test=watchdog`` with a limit of 20
     - passes
   * - DR-24
     - A thread's oldest load misses the L2 and parks, and 64 younger loads
       miss too and park behind it. The 65th overwrites a word or is lost.
     - breaks function
     - Already handled by a rule on rename: at most 60 uops of a thread on one
       port in the block, counted from dispatch to retirement or flush. The
       block does not check it.
     - 60 parked loads of one thread on the load port in ``+test=park``, with
       the bench's checks of the 60-uop limit, of at most 64 words a queue and
       that every uop retires or is flushed
     - passes
   * - DR-25
     - A load's L2-miss park is decided in the cycle after a flush of its
       thread. The RTL stamped the word with the epoch before the flush, so
       after two more flushes the word looked like the thread's next epoch and
       dispatch stayed held until the load left.
     - breaks function
     - A park decided in f+1 takes the epoch that the flush of f opened, as
       the reference model already did.
     - ``tests/cases/park_after_flush_epoch.case`` (fails on the RTL before
       the fix) and ``messages.m``
     - passes

Review of the 1,000 MHz grade's plan
------------------------------------

The plan for the 1,000 MHz grade, a drop-in for the shrunk revision, was read
against the released files before the grade was laid out, and five faults were
found. None touches the RTL. Each is fixed in the grade's own files, and the
937.5 MHz files stay as released.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - GR-01
     - The released blockage script places the monitor keep-out at 62% and
       80% of the core. On the shrunk core it lands 13.4 um west of the
       shrunk revision's keep-out, so the core's monitor would sit on cells.
       The script's east-strip rule also stops a fresh floorplan at this
       width.
     - breaks integration
     - The grade's blockage script places the keep-out at the shrunk
       revision's absolute coordinates (166.882, 142.56 to 176.882, 152.56 um),
       with no east strip.
     - ``make check-dropin`` (blockage and M1 to M4 obstructions equal) with
       ``check-dropin-bad`` (keep-out moved one row fails), and
       ``make grade-check-floorplan`` with its bad case
     - passes
   * - GR-02
     - A drop-in comparison of signal pins alone passes a grade whose M9
       supply pins moved, though the core's straps and via arrays land on
       them.
     - breaks integration
     - The comparison also holds every VDD and VSS pin rectangle and layer,
       and the die and core, to the shrunk revision's.
     - ``make check-dropin`` (supply pins) with ``check-dropin-bad`` (one M9
       pin moved by one track fails)
     - passes
   * - GR-03
     - The released constraints bound the crossing from ``reg_clk`` to ``clk``
       and the ``rst_n`` synchronizer at 1.067 ns. Taken over, they would
       allow 67 ps too much at 1,000 MHz. Editing them in place would change
       the signed-off 937.5 MHz revisions.
     - breaks timing
     - The grade has its own constraint files (``constraints_1000/``) with
       both bounds at 1,000 ps. The shared flow rules take the grade's files
       as parameters whose defaults are the released ones.
     - ``make check-frozen-1.0`` (released function and constraint files
       equal to release 1.0's, with a bad case) and ``make check-rebuilt-1.0``
       (netlist and both DEFs byte for byte) up to commit 1f619da, and
       sign-off's ``sdc`` and ``constrained`` checks on the grade (run 27)
     - passes
   * - GR-04
     - The integration notes tell the core to balance its tree against the
       block's insertion delay, and the port budgets count from it. A fresh
       tree on a new floorplan can come out tens of picoseconds away.
     - breaks integration
     - The grade's mean ``clk`` insertion delay at the port registers must
       stay within 30 ps of the shrunk revision's at SS, TT and FF.
     - ``make check-insertion`` (both layouts measured by one script, a
       corner a session) with ``check-insertion-bad``, and sign-off's clocks
       check (run 27: 303.2, 216.9 and 167.7 ps against 309.5, 224.0 and
       175.1 ps). Without a buffer ahead of the root, the grade's tree of
       run 46 came out 31.3 ps early at SS; with the buffer of
       ``flow/rosebud_1000/post_cts.tcl`` run 50 measured 296.4, 214.4 and
       168.1 ps against the shrunk revision's 318.5, 228.6 and 177.5 ps
     - passes
   * - GR-05
     - Scan chain 3 runs on ``reg_clk``, but a budget of 40% of the ``clk``
       period on ``scan_in[3]`` and ``scan_out[3]`` gives it 400 ps in place
       of 1,600.
     - over-constrains
     - The grade's functional constraints give chain 3's ports 40% of the
       ``reg_clk`` period (1,600 ps).
     - ``constraints_1000/rosebud_func.sdc`` and sign-off's ``sdc`` check of
       every port budget against the grade's limits (run 27)
     - passes

Faults found at the ports of the laid-out RTL
---------------------------------------------

Five faults were found in the RTL of Release 1.1 by driving its ports with legal
input, after all three layouts had been signed off. Each breaks a rule of the
interface or the requirements. All five are mended in one change of the RTL,
which is laid out again for both revisions and the grade (runs 29 to 31). A
sixth, PF-06, was found in the same way in Release 1.2 and is mended in a change
of its own, laid out again in runs 33 to 35. A seventh, PF-07, was found in
Release 1.3 and is mended in a change of its own, laid out again in runs 48 to
50.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - PF-01
     - ``rst_n`` falls in mid-traffic. In the cycle that starts at the second
       edge, where the reset takes effect, ``disp_ready`` is still 0xf and
       ``iss_valid`` high, so a uop moves into logic that is in reset. The
       same holds for ``reg_ack`` at the register port reset.
     - breaks the interface
     - The output flops clear from the synchronized reset one edge late, so
       that reset also gates ``disp_ready``, ``iss_valid`` and ``reg_ack``.
     - ``+test=resets``: ``disp_ready``, ``iss_valid`` and uop moves checked from
       the cycle in which the core reset takes effect, with ``rst_n`` falling at
       six ``clk`` phases in mid-traffic, and ``reg_ack`` from the ``reg_clk``
       cycle of the register port reset, stepped over the read's handshake
     - passes
   * - PF-02
     - During the dispatch hold of thread 0, a park followed by a flush
       advances the epoch onto the words parked three epochs earlier. Load
       02, flushed in cycle 26, reaches the head in that epoch and issues.
     - serious: a flushed uop executes
     - A flush that would advance onto a full next epoch waits and covers
       every parked word of its thread younger than its ROB id, and the
       epoch advances once the next epoch is empty. In the cycle in which the
       epoch advances onto a full next-but-one epoch, parks keep the old epoch
       and the next flush joins, so a waiting flush never covers a uop that
       moved in its own cycle.
     - cases ``flush_epoch_wait`` and ``flush_after_advance``, the model's
       ``test_flush_epochs_agree_with_flushes`` (300 random flush sequences
       against the model's own record of what each flush covers)
     - passes
   * - PF-03
     - A ``wb_wake`` load without a destination keeps the tag of another
       load's write-back and drives it on bus 5, so a consumer issues three
       cycles before its producer's data is final.
     - serious: wrong data
     - Write-back tags are matched only by a pass with ``dst_valid`` set.
     - case ``ldwb_no_destination``
     - passes
   * - PF-04
     - ``CONTROL`` written 0 while the watchdog is tripped freezes it with
       dispatch closed, and the core hangs.
     - serious: hang
     - The enable gates only the counts and so a new trip. A trip that has
       begun runs to its end.
     - ``+test=watchdog``: ``CONTROL`` written 0 at 0 to 36 cycles after a trip
       with limit 1, a uop must issue at least every 13 cycles while dispatch is
       closed, no new trip while the enable is 0
     - passes
   * - PF-05
     - A read of ``WD_STATUS`` at a reopening can show bit 16 clear with the
       old trip count, so software that polls bit 16 misses that trip.
     - breaks the interface
     - Bit 16 stays set until the trip count has counted, so both change at
       the same edge.
     - ``+test=regs``: ``WD_STATUS`` read back to back across about 45
       reopenings, each read a value that the register held during its access
     - passes
   * - PF-06
     - A load parks in the early-decision cycle of a uop that it marks, and the
       uop's replay is decided in that cycle. The uop replays once more, with
       a stale address, and only its next pass parks. It shows when the uop
       lies more than 127 ids past the parking period's reference, or when
       the load parks for a reason other than an L2 miss.
     - breaks the interface
     - The early stage takes the failed slots of its cycle into its park marks
       also when its replay is decided, so the uop parks at its early claim,
       or at its late claim when a late replay takes the early slot.
     - cases ``early_decision_park_mark_lost`` and
       ``early_decision_park_mark``, the model's
       ``test_early_decision_mark_parks``, and the scoreboard's park rule for
       such a mark
     - passes
   * - PF-07
     - A load parks on an L2 miss in the cycle in which the replay of a younger
       uop of its thread is decided at the uop's early decision, and the uop
       goes round the late loop, because a late replay takes its early slot or
       a late mark sends it there. At its late claim the uop is compared only
       with the parking period's reference, so when it lies more than 127 ids
       past that reference it replays once more instead of parking.
     - breaks the interface
     - The record keeps the compare with the load that parks in the cycle of
       its early decision and parks at its late claim, as for a reason of its
       own.
     - cases ``l2park_early_slot_lost`` and ``l2park_late_mark``, the model's
       ``test_l2park_decided_replay_parks_late``, and the scoreboard's park
       rule for such a replay
     - passes
