Release run of the first revision
=================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=rosebud`` in a fresh clone of
commit 7b69bc4, with ``build/`` a link to a new, empty folder, and nothing else heavy on the
machine. It rebuilt both revisions from the committed files, judged the first revision with a
whole sign-off under ``--release`` and ran the project's own checks on both layouts. Commit
7b69bc4 differs from run 19's 41732ee only in the README, the run records and
``signoff/pending``, from which it took the row ``rosebud:rtl`` so that this run would judge
the check afresh.

Flow
----

The flow went from the empty folder to both GDS in 14 minutes (started 01:00:58, synthesis
done at 01:01:55, global placement at 01:04:06, the first revision's final layout at
01:12:37, the shrunk one's at 01:14:43). The synthesized netlist and both final DEFs are byte
for byte those of run 19 (and so of runs 17 and 18):

.. code-block:: text

   a804872271bbffa8e3c265834f38687d  synth/rosebud.v         (runs 19 and 20)
   a4eb339edf3edf38c50d587a2640f994  final/rosebud.def       (runs 19 and 20)
   67a7b1b8e7deec1ff0502b2c14944e94  shrink/final/rosebud.def (runs 19 and 20)

The project's own checks ran beside the sign-off on cores of their own and all passed:
``scan-sim``, ``xcheck``, ``check-targets``, ``pins``, ``check-cases``, ``check-views``,
``check-shrink`` and ``check-views-shrink``.

Verdict
-------

The sign-off ran from 01:15 to 04:02 (2 hours 47 minutes) on twelve cores with eight jobs;
the timing audit took 167 minutes of it. The rtl check, which run 19 had failed while the
machine ran out of memory, passed, and the run closed with the release bars:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4228 s
   PASS  drc          3 of 3 items passed, 4310 s
   PASS  mutants      2 of 2 items passed, 4452 s
   PASS  constrained  19 of 19 items passed, 10036 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rosebud: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared all 18 figures that run 17 recorded and found each within its
margin; the goals check held the dispatch and issue rates and the die area of the 270.0 x
180.0 um outline (48,600 um2, at most 48,600); the rebuilt check found the committed pin table
equal to the one built from the DEF.

=============================  ==================  ==================  ==================
Figure                         Run 17              Run 19              Run 20
=============================  ==================  ==================  ==================
Setup slack, func at SS        +46.4 ps            +46.4 ps            +46.4 ps
Hold slack, worst (FF)         +7.8 ps             +7.8 ps             +7.8 ps
Setup slack, shift at SS       +5.43 ns            +5.43 ns            +5.43 ns
Port-register skew at SS       12.4 ps             12.4 ps             12.4 ps
Clock latency at SS            309.5 ps            309.5 ps            309.5 ps
Static drop, VDD and VSS       2.34%, 2.21%        2.34%, 2.21%        2.34%, 2.21%
Power at TT (estimate)         201.3 mW            201.3 mW            201.3 mW
Mutants, all and control       27/30, 17/20        28/30, 17/20        28/30, 17/20
Lines and branches             100%, 99.65%        100%, 99.65%        100%, 99.65%
Timed endpoints, exceptions    58,174, 18          58,174, 18          58,174, 18
rtl check                      passed              failed (memory)     passed, 4228 s
Whole sign-off                 173 min             199 min             167 min
Verdict                        SIGNOFF PASS        SIGNOFF FAIL (rtl)  SIGNOFF PASS
=============================  ==================  ==================  ==================

Power and drop rest on the register-file macros' typical-only models and are estimates.

The shrunk revision beside it
-----------------------------

The shrunk revision still lacked the recorded figures of the timing audit. To write them in
the same session, its whole run with ``--record`` was started in the same clone and build
while the first revision's timing audit ran, each time in a memory group of its own, so that
the kernel could only ever stop the second run and never the release run:

- 02:47, eight jobs, a 26 GB group: its sign-off process was stopped by the group's limit
  after 13 minutes.
- 03:05, four jobs, a 28 GB group: stopped the same way 24 minutes in, with 11.9 GB in the
  sign-off process alone.
- 03:55, only the constrained and exceptions checks with ``--record``: stopped by hand at
  04:06, once the release run had ended, in favour of a whole run alone.

.. code-block:: text

   Memory cgroup out of memory: Killed process 11548 (python3) ... anon-rss:9289968kB
   Memory cgroup out of memory: Killed process 13815 (python3) ... anon-rss:11947172kB

The machine's memory in use, sampled every 30 seconds, was at most 32.5 GB of 47 GB while
the release run went alone with the own checks beside it (01:28), and 18.4 GB once only its
timing audit was left. None of the release run's processes was stopped, and every one of its
checks passed. The whole run of the shrunk revision with ``--record``
then ran alone from 04:06.

Not checked in this run: the shrunk revision under any sign-off.
