Release run
===========

Run 19 is the release run of both revisions: ``make signoff`` in a fresh clone with
``build/`` a link to a new, empty folder. It rebuilt everything from the committed files
and then judged both layouts with whole sign-off runs side by side, beside the project's
own checks.

The flow took 17 minutes from an empty folder to both GDS (synthesis 20:48:45 to 20:50:00,
global placement at 20:53:55, the first revision's final layout at 21:04:00 and the shrunk
one's at 21:05:58). Both DEFs and the netlist are byte for byte those of run 17 and run 18,
so the layouts signed off here are the ones that the earlier records describe.

The first call, at commit 558f51d with ``SIGNOFF_FLAGS="--record --release"``, stopped both
sign-off runs at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares the figures with ``runs/signoff.csv`` and may not write them, so the
release flags are ``--release`` alone (commit 41732ee, which changed only that line of
``mk/flow.mk`` and the README). ``make signoff SIGNOFF_FLAGS=--release`` then ran in the same
clone and build at 21:08; make found every flow stage's key unchanged and rebuilt nothing.

The project's own checks ran beside the sign-off and all passed: ``scan-sim``, ``xcheck``,
``check-targets``, ``pins``, ``check-cases``, ``check-views``, ``check-shrink`` and
``check-views-shrink``.

The shrunk revision was not released
------------------------------------

The shrunk revision's rows in ``runs/signoff.csv`` had come from ``--only`` runs (commit
a67fdd9) and lack the bench figures and those of the timing audit. A run of its lock,
design, bench and record checks on the same build showed that the record check fails on
them:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_dispatched_per_cycle, bench_issued_per_cycle

Its ``--release`` run was therefore stopped at 21:13, five minutes in, and a whole run with
``--record`` was started beside the first revision's release run to write every row. That
run was killed twice by the kernel for want of memory, at 21:27 and at 22:49:

.. code-block:: text

   Out of memory: Killed process 3631 (python3) total-vm:12523352kB, anon-rss:8911772kB
   Out of memory: Killed process 12769 (python3) total-vm:14967940kB, anon-rss:11466088kB

Each sign-off's own process holds 9 to 11 GB at this size, and each timing audit and
extraction 3 to 5 GB more, so two whole runs side by side do not fit the machine's 47 GB.
``make signoff`` now runs them one after the other. The shrunk revision keeps the whole
sign-off of run 18, which passed every check but record.

The first revision's rtl check
------------------------------

The first revision's whole run under ``--release`` ran beside those attempts, and its rtl
check failed where run 17's had proved every register on the same files:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 4659 s
           fail registers: 732 of 13415 registers' next states differ from the RTL: g_port[1].u_mux.r_replay_marked, ...
           note: 24 registers of the RTL have no partner: u_ready_table.record_valid[3][0], ...
           note: 8 registers of the final netlist have no partner: u_ready_table.record_dead[0][9], ...

The RTL, the synthesized netlist and the final DEF and netlist are equal to run 17's, and
the command is the same version (1.6d). The check ran from 21:08 to 22:26, through both
memory exhaustions. Run alone on the same files afterwards (``signoff run
signoff/rosebud.toml --only rtl``, 22:52 to 23:17), it passed:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1484 s

We take the failure to come from the exhausted machine rather than the design, but the
release run's verdict stands as it is, and ``signoff/pending`` lists the check until a
release run alone passes it.

Verdict and figures
-------------------

The first revision's run ended at 00:27 after 3 hours 19 minutes, of which the timing
audit took 199 minutes. Its last lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rosebud (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Every figure that run 17 recorded came out within the record's 2%, the die-area goal of
the 270 x 180 um outline held, and the new rebuilt check found the committed pin table
equal to the one built from the DEF.

=============================  ==================  ==================
Figure                         Run 17              Run 19
=============================  ==================  ==================
Setup slack, func at SS        +46.4 ps            +46.4 ps
Hold slack, worst (FF)         +7.8 ps             +7.8 ps
Setup slack, shift at SS       +5.43 ns            +5.43 ns
Port-register skew at SS       12.4 ps             12.4 ps
Static drop, VDD and VSS       2.34%, 2.21%        2.34%, 2.21%
Power at TT (estimate)         201.3 mW            201.3 mW
Mutants, all and control       27/30, 17/20        28/30, 17/20
Lines and branches             100%, 99.65%        100%, 99.65%
Timing audit                   171 min             199 min
Whole run                      173 min             199 min
Verdict                        SIGNOFF PASS        SIGNOFF FAIL (rtl)
=============================  ==================  ==================

The make call of 21:08 did not print its verdicts. Stopping the shrunk revision's run at
21:13 also stopped the shell of the recipe, whose command line held that run's, so make
ended with status 2 and the first revision's run went on alone. Its log and
``report.json`` are the record above, and the own checks had all passed by then.

Not checked in this run: the shrunk revision under any sign-off, and the release bars on
either revision with a passing rtl check.
