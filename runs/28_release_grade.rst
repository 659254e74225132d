Release run of the 1,000 MHz grade
==================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=rosebud_1000`` in a fresh
clone of commit 75c48ad, with ``build/`` a link to a new, empty folder, and nothing else heavy
on the machine. It rebuilt both 1.0 revisions and the grade from the committed files, judged
the grade with a whole sign-off under ``--release`` and ran the grade's own checks. Commit
75c48ad records run 27, and its layout files are those of run 27's commit c5a7bba.

Flow
----

The flow went from the empty folder to the grade's views in 11 minutes (started 18:21:22,
1.0's synthesis done at 18:21:47, the first revision's final layout at 18:25:47, the shrunk
one's at 18:26:41, the grade's at 18:31:40 and its views at 18:32:02). The netlists and DEFs
are byte for byte those of the earlier runs:

.. code-block:: text

   a804872271bbffa8e3c265834f38687d  synth/rosebud.v                (runs 19, 20, 22 and 28)
   a4eb339edf3edf38c50d587a2640f994  final/rosebud.def              (runs 19, 20, 22 and 28)
   67a7b1b8e7deec1ff0502b2c14944e94  shrink/final/rosebud.def       (runs 19, 20, 22 and 28)
   b05807148bc08ae624a9de8aaf1efb2e  rosebud_1000/synth/rosebud.v   (runs 26 to 28)
   f39e775c43af567b07c36c4133392510  rosebud_1000/final/rosebud.def (runs 26 to 28)

The own checks ran beside the sign-off on cores of their own and all passed:
``check-frozen-1.0``, ``check-rebuilt-1.0``, ``check-cases``, ``grade-scan-sim``,
``grade-xcheck``, ``grade-check-targets``, ``check-dropin``, ``check-insertion`` and
``grade-check-views``.

Verdict
-------

The sign-off ran from 18:32 to 19:29:23 (57 minutes) on twelve cores with eight jobs. Every
check that applies passed, and the run closed with the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  rtl          6 of 6 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  clocks       16 of 16 items passed, 3435 s
   PASS  sdc          21 of 21 items passed, 3436 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rosebud_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 16 figures that run 27 wrote and found each equal to its
recorded value, with none missing or unmeasured, so the grade passes 29 checks where run 27,
which wrote them, passed 28. The figures are those of run 27 (setup +35.1 ps, hold +4.8 ps,
clock latency 303.2 ps at SS, port-register skew 6.9 ps, drop 2.41% on VDD, power 211.87 mW
at TT). The same six mutants survived as in run 27 (12, 24, 90, 95, 102 and 108), so mutant
95 stays a listed miss of the bench at 1.000 ns (``doc/verification.rst``). As in every
earlier whole run, the DRC deck ran on 90 of the die's 450 windows and left 113,995 markers in
15 rules that stock blocks break too unjudged, and the lvs check traced metal and vias to the
cells' pins without extracting devices, with the register-file macros as black boxes.

==============================  ==================  ==================
Figure                          Run 27              Run 28
==============================  ==================  ==================
Setup slack, func at SS         +35.1 ps            +35.1 ps
Hold slack, worst (FF)          +4.8 ps             +4.8 ps
Setup slack, shift at SS        +5.49 ns            +5.49 ns
Port-register skew              6.9 ps              6.9 ps
Clock latency at SS             303.2 ps            303.2 ps
Static drop, VDD (estimate)     2.41%               2.41%
Power at TT (estimate)          211.87 mW           211.87 mW
Utilization                     47.88%              47.88%
Checks passed                   28 (record wrote)   29 (record compared)
==============================  ==================  ==================
