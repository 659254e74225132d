Release run of the shrunk revision
==================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=rosebud_shrink`` in a fresh
clone of commit 979ffbf, with ``build/`` a link to a new, empty folder, and nothing else heavy
on the machine. It rebuilt both revisions from the committed files, judged the shrunk revision
with a whole sign-off under ``--release`` and ran the project's own checks on both layouts.
Commit 979ffbf differs from run 20's 7b69bc4 in the README, the run records, the design
review, verification and integration notes, ``tests/tb/broken_design.sh`` (one more fault),
and ``signoff/pending`` and ``runs/signoff.csv`` as run 21 left them: the pending list is
empty and the shrunk revision's four audit figures are recorded. The RTL, the bench of ``design.json``, the
constraints and the flow are those of run 20.

Flow
----

The flow went from the empty folder to both GDS in 14 minutes (started 07:13:21, synthesis
done at 07:14:27, global placement at 07:16:24, the first revision's final layout at
07:24:38, the shrunk one's at 07:26:58). The synthesized netlist and both final DEFs are byte
for byte those of runs 19 and 20:

.. code-block:: text

   a804872271bbffa8e3c265834f38687d  synth/rosebud.v          (runs 19, 20 and 22)
   a4eb339edf3edf38c50d587a2640f994  final/rosebud.def        (runs 19, 20 and 22)
   67a7b1b8e7deec1ff0502b2c14944e94  shrink/final/rosebud.def (runs 19, 20 and 22)

The project's own checks ran beside the sign-off on cores of their own and all passed by
07:31:37: ``scan-sim``, ``xcheck``, ``check-targets``, ``pins``, ``check-cases``,
``check-views``, ``check-shrink`` and ``check-views-shrink``.

Verdict
-------

The sign-off ran from 07:27:02 to 10:08:16 (2 hours 41 minutes) on twelve cores with eight
jobs; its last checks, those of the timing audit (constrained, exceptions, clocks and sdc),
ended 9,664 s after its start. Every check that applies passed, and the run closed with the
release bars:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 1017 s
   PASS  rtl          6 of 6 items passed, 4103 s
   PASS  drc          3 of 3 items passed, 4123 s
   PASS  mutants      2 of 2 items passed, 4219 s
   PASS  constrained  19 of 19 items passed, 9664 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rosebud_shrink: 31 passed; not applicable: antenna, levels, faults

The record check compared all 16 figures of the configuration that ``runs/signoff.csv`` holds,
the four that run 21 wrote among them, and found each equal to its recorded value; no figure
was missing and none unmeasured. The goals check held the dispatch and issue rates, the locked
die-area goal of the first outline (44,712 um2, at most 48,600) and the shrunk die's own goal
(at most 44,712). The frozen check found no change of ports, netlist, clock tree, logic or pin
order against the first revision, and the rebuilt check found the committed pin table of the
shrunk revision equal to the one built from its DEF. The same five mutants survived as in
runs 17 to 21 (12, 24, 90, 102 and 108; ``doc/verification.rst``).

Two checks ran with stated limits, as in every earlier whole run: the DRC deck ran on 90 of
the die's 450 windows and leaves 115,163 markers in 15 rules that stock blocks break too
unjudged, and, with no LVS deck for the kit, the lvs check traced the GDS's metal and vias
to the cells' pins without extracting devices. The register-file macros are black boxes
taken as their LEF pins in both.

=============================  ==================  ==================  ==================
Figure                         Run 18              Run 21              Run 22
=============================  ==================  ==================  ==================
Setup slack, func at SS        +46.4 ps            +46.4 ps            +46.4 ps
Hold slack, worst (FF)         +7.1 ps             +7.1 ps             +7.1 ps
Setup slack, shift at SS       +5.43 ns            +5.43 ns            +5.43 ns
Port-register skew at SS       12.4 ps             12.4 ps             12.4 ps
Clock latency at SS            309.5 ps            309.5 ps            309.5 ps
Static drop, VDD and VSS       2.34%, 2.21%        2.34%, 2.21%        2.34%, 2.21%
(estimate)
Power at TT (estimate)         201.27 mW           201.27 mW           201.27 mW
Utilization                    47.80%              47.80%              47.80%
Die                            44,712 um2          44,712 um2          44,712 um2
Mutants, all and control       \-                  28/30, 17/20        28/30, 17/20
Lines and branches             \-                  100%, 99.65%        100%, 99.65%
Timed endpoints, exceptions    \-                  58,174, 18          58,174, 18
Nets rerouted by the ECO       30                  30                  30
Whole sign-off                 \-                  167 min             161 min
Verdict                        SIGNOFF FAIL        SIGNOFF FAIL        SIGNOFF PASS
                               (record)            (record)            under ``--release``
=============================  ==================  ==================  ==================

Power and drop rest on the register-file macros' typical-only models and are estimates.

Memory
------

The machine's memory in use, sampled every 30 seconds, was at most 37.2 GB of 47 GB at
07:43:45, while the own checks ran beside the sign-off, and at most 32.9 GB after 07:59.
Nothing else heavy ran; no process was stopped.

With run 20 (commit 7b69bc4, the first revision under ``--release``) this run signs off both
revisions of release 1.0 from clean checkouts of commits whose RTL, bench, constraints and
flow are the same, and whose layouts are byte for byte equal. One ``make signoff`` of both
revisions under ``--release`` would take close to six hours here, one run after the other,
since two whole runs side by side do not fit the machine's memory.
