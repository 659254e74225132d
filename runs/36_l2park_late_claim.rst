Parks decided in the cycle of an L2-miss park: all three layouts again
======================================================================

Runs 36 to 50 lay out the RTL that mends PF-07 (``doc/design_review.rst``), Release 1.4. Run
36 is the first revision and run 37 the shrunk revision, again the ECO of ``eco/shrink.tcl``
on the first revision's routed database. Runs 38 to 45 are global routes of the 1,000 MHz
grade that the gate of ``make grt`` rejected, and run 46 is the grade with Release 1.3's
settings, routed once the gate read the overflow of the stage's last route. Run 46's tree
missed GR-04, and run 47 is the grade with a buffer ahead of its root. The machine was shut
down during run 36's whole sign-off and before run 47 ended, and its build folder was lost.
Runs 48 (first revision), 49 (shrunk) and 50 (grade) laid all three out again from an empty
build folder at commit 4874578, and each was signed off whole.

The change
----------

The shadow compared a record at its early decision with the load that parks on an L2 miss in
that cycle, but the result acted only on an early claim. A record whose replay was decided
there and went round the late loop, because a late replay took its early slot or because a
late mark sent it, kept nothing of that compare, and at its late claim it was compared only
with the parking period's reference. Lying more than 127 ids past that reference, it replayed
once more instead of parking. In ``rosebud_shadow`` each stage after the early decision now
keeps the compare (``stage_now_park``, one flip-flop a stage and port), and the late claim
parks on it as for a reason of the uop's own (``park_late_uop``), so a load that parks this
way also marks the holders of its slot through a parked load. The change is commit 16002a3.

On the RTL of Release 1.3 the new directed cases fail as follows, and both pass now.

==========================  ======================================================
Case                        Before the mend (commit cfdbab3)
==========================  ======================================================
``l2park_early_slot_lost``  load 8a issues again in 128 (c+17) with ``iss_replay``
                            set, its late replay
``l2park_late_mark``        load 8d issues again in 131 (c+18), its late replay
==========================  ======================================================

The 62 earlier cases keep their expected traces, so no locked case changed. The scoreboard
expects the park too, and on the RTL of cfdbab3 it objects to both passes. Random seeds 10 to
209 give the same four failures on the mended RTL as on Release 1.3 (39, 137, 183 and 186);
seeds 10 to 109 on the RTL of cfdbab3 with the new scoreboard met no such case. A copy of the
mended RTL without the kept compare is the 19th design of ``tests/tb/broken_design.sh``, and
the bench caught it on both new cases.

Global routing of the grade
---------------------------

The first revision routed as before (run 36: no overflow, +23.7 ps of setup at global route).
The gate of ``make grt`` rejected the grade's route eight times:

====  =============================================  =================================================
Run   Change from Release 1.3's grade settings       The gate's overflow, and where
====  =============================================  =================================================
38    none                                           1 track, M3, on the keep-out's west edge near
                                                     its north-west corner
39    ring round the keep-out at 40% density, not    2 tracks, at the keep-out's south-west corner
      half
40    no reserve on M3 and M4 within 3 um of the     26 tracks, along the border of that region
      keep-out
41    no cells in the 0.6 um beside the keep-out     3 tracks, at the keep-out's south-west corner
42    ring 6 um wide, not 3                          2 tracks, M4, in the logic south of the ring
                                                     and west of the keep-out
43    as run 42, with 12% in place of 15% held back  1 track, M4, south of the ring
      on M4
44    as run 42, placement density 0.55, not 0.60    1 track, below the keep-out's south-east corner
45    as run 44, up to 100 rounds against overflow   1 track, the same edge; the router stopped
                                                     after 20 rounds
====  =============================================  =================================================

The nets on the overflowing edges of runs 38 to 41 were multi-pin nets of the dispatch and
issue logic placed round the keep-out, whose bar on M1 to M4 sends them round its corners.
Thinning or emptying the cells beside the keep-out moved the overflow to another corner, and
taking the reserve off near the keep-out drew routes into that region and overflowed its
border. The wider ring cleared the keep-out's edges, but the router then ended with one or
two tracks elsewhere; the lower reserve on M4 changed that layer's derated capacity by less
than 0.1%.

Run 45's log showed what the gate had missed. The stage routes once in full and then again
incrementally after each repair, and the gate counted the markers in the last route's
congestion report. An incremental route that changes nothing stores no markers and leaves
those of an earlier route in the report that it names, as the router warns. In run 45 the
incremental route after timing repair left one track, and the last one, which changed
nothing, kept it, so that rejection was right. Run 38's log had shown the other case: its
full route ended with one track over, the incremental route after timing repair rerouted
round it and stored no marker, and the report still held the full route's marker. The gate
now takes the overflow of the stage's last route that routed from the stage's log (commits
ac40c43 and 0f0e316, ``make check-grt-overflow``), and the grade went back to Release 1.3's
settings. Run 46 is run 38 again with that gate: no overflow, +9.6 ps of setup and +10.0 ps
of hold at global route, and no violation left by detailed routing. Runs 39 to 45 changed no
committed file.

Runs 36 and 37 were built at commit a91f7a3, before the gate's change. The change moved the
overflow lines out of ``flow/post_global_route.tcl``, which writes nothing into the database,
and run 36's gate read no overflow on either reading.

The grade's insertion delay
---------------------------

Run 46 passed the grade's own checks but one: ``make check-insertion`` found the grade's mean
``clk`` insertion delay at the port registers 31.3 ps earlier than the shrunk revision's at SS
(287.1 against 318.5 ps), where GR-04 allows 30; at TT and FF it was 22.5 and 17.5 ps
earlier. ``flow/rosebud_1000/post_cts.tcl`` now puts one
``BUFx16f_ASAP7_75t_R``, the kind of the tree's root, between the ``clk`` port and the root
after the tree is built, and then runs the steps of ``flow/post_cts.tcl``, so that the port
budgets count from the tree with the buffer (commit 4874578). Run 47 was the first layout with
it and did not end before the machine's shutdown; run 50 is the same layout.

Runs 48 to 50
-------------

From an empty build folder, ``make final`` and ``make grade-final`` ran side by side on seven
cores each, ``make shrink`` after the first. The first revision's global route and flow
figures equal run 36's (no overflow, +23.7 ps of setup at global route, +38.8 ps of setup and
+4.4 ps of hold on the flow's extraction). The grade's global route had no overflow and
+5.5 ps of setup, and its flow ended at +13.2 ps of setup; its hold ECO buffered five
dispatch inputs. The shrink ECO moved 27 of 122,065 standard cells that lay beyond the new
edge and routed 55 nets again. The project's own checks passed on all three (scan shift,
reset X, utilization and SLVT, pins, the shrink's fixed edges, directed cases, the views of
all three, the grade's drop-in and insertion delay, the global-route gate's check). The
insertion check now reads:

.. code-block:: text

   PASS slow mean: grade 296.37 ps, shrunk 318.47 ps, difference -22.10 ps (limit 30)
   PASS typical mean: grade 214.38 ps, shrunk 228.56 ps, difference -14.18 ps (limit 30)
   PASS fast mean: grade 168.10 ps, shrunk 177.47 ps, difference -9.37 ps (limit 30)

The whole sign-offs ran with ``--record`` and six jobs each. The grade's and the first
revision's first tries ran side by side; the kernel stopped the grade's for lack of memory
about five minutes in, while both held 44 GB, and the first revision's ended with ``SIGNOFF
FAIL`` on the rebuilt check alone, because the pin table that ``make signoff`` builds had not
been built (``build/flow/views/rosebud_pins.tsv``). With the pin tables built, the grade's
run and, twelve minutes later, the first revision's ran side by side and passed. The shrunk
revision's run, started when the grade's ended, was stopped by the kernel in the same way six
minutes in, beside the first revision's timing audit and the layout pictures. It ran again
alone on twelve cores with eight jobs, in 62 minutes:

.. code-block:: text

   SIGNOFF PASS rosebud_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rosebud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rosebud_shrink: 30 passed; not applicable: antenna, levels, faults, record

=================================  ==========  ==========  ==========  ==========
Figure (sign-off)                  Run 48      Run 49      Run 50      Runs 33 to
                                   first       shrunk      grade       35
=================================  ==========  ==========  ==========  ==========
Setup slack, func at SS            +55.7 ps    +55.7 ps    +23.0 ps    +49.2, open,
                                                                       +26.5 ps
Hold slack, worst (FF)             +5.8 ps     +5.8 ps     +5.5 ps     +4.8, open,
                                                                       +7.5 ps
Setup slack, shift at SS           +5.61 ns    +5.61 ns    +5.62 ns    +5.44, open,
                                                                       +5.46 ns
Clock latency at SS (mean, clk)    316.2 ps    316.2 ps    297.5 ps    306.3, open,
                                                                       300.2 ps
Port-register skew                 12.0 ps     12.0 ps     10.9 ps     11.1, open,
                                                                       15.7 ps
Static drop, VDD (estimate)        2.33%       2.33%       2.41%       2.32, open,
                                                                       2.41%
Power at TT (estimate)             201.8 mW    201.8 mW    213.2 mW    202.4, open,
                                                                       213.4 mW
Utilization                        44.18%      48.07%      48.63%      44.33, 48.23,
                                                                       48.71%
SLVT share                         17.14%      17.14%      21.94%      18.94, 18.94,
                                                                       22.05%
Cells synthesized                  101,608     101,608     100,488     99,490,
                                                                       99,490,
                                                                       100,630
Cells placed                       122,065     122,065     123,664     122,428,
                                                                       122,428,
                                                                       124,918
Mutants killed, all and control    28/30,      28/30,      28/30,      28/30, 17/20
                                   17/20       17/20       16/20       (16/20 grade)
=================================  ==========  ==========  ==========  ==========

Power and drop rest on the register-file macros' typical-only models and are estimates. Power
without the macros' own Liberty power (124.4 mW in run 48, 132.5 mW in run 50) counts the
specification's 38.4 mW for them: 77.4 mW for the first revision and 80.7 mW for the grade.
The surviving mutants are those of the earlier runs: 12, 24, 90, 102 and 108, and at the
grade's 1.000 ns also 95 (``carry_now[0]`` of port 3's shadow, now ``rosebud_shadow.sv``
line 254). The synthesized count rose by 2,118 cells against run 33, far more than the
mend's few flip-flops a port, and the placed count fell by 363; the cause was not analysed.
Run 34's shrink ECO had moved 4 standard cells and routed 32 nets again, against 27 and 55
here.

Not checked: no release run (``--release`` from a fresh clone) of these layouts was made, and
the first revision's rebuild at commit 4874578 was compared with run 36 by its figures only,
not byte for byte, since run 36's build folder was lost.
