Park at the early decision: all three layouts again
===================================================

Runs 32 to 35 lay out the RTL that mends PF-06 (``doc/design_review.rst``). Run 32, the first
revision, missed hold on five dispatch inputs. Runs 33 to 35 are the first revision with the
hold ECO of ``eco/hold.tcl`` at the end of its route stage, the shrunk revision (again the ECO
of ``eco/shrink.tcl`` on the first revision's routed database) and the 1,000 MHz grade, each
signed off whole.

The change
----------

A load that parks in the early-decision cycle of a uop that it marks, while that decision
sends the uop to replay, left the uop's replay as it was. Only the uop's next pass carried
the park, so the uop issued once more with a stale address. In ``rosebud_shadow`` the early
stage now takes the failed slots of its cycle into its park marks also when its replay is
decided, and the early park reads the same mark. The uop parks at its early claim, or at its
late claim when a late replay takes the early slot. The change is two lines of
``rtl/rosebud_shadow.sv`` (commit 93d1748) and adds no flip-flop.

On the RTL of Release 1.2 the new directed cases fail as follows, and both pass now.

=================================  ======================================================
Case                               Before the mend (commit a3d8e0a)
=================================  ======================================================
``early_decision_park_mark_lost``  load 8a issues again in 128 with ``iss_replay`` set
``early_decision_park_mark``       store 8a issues again in 123
=================================  ======================================================

The 60 earlier cases keep their expected traces, so no locked case changed. The scoreboard
now expects the park too. With it, random seeds 69 and 77 (of 10 to 209) failed on the RTL
of a3d8e0a and pass on the mended RTL.

Hold at the dispatch inputs
---------------------------

Run 32, the first revision laid out from the mended RTL, missed hold in a
``signoff run --only slack,electrical`` (setup +49.2 ps):

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 851 s
           fail hold/func/FF: -0.005839 ns (at least 0), disp_uop[6] to u_dispatch.d0_uop[0][6]$_DFF_P_/D; 5 of 28734 endpoints miss, by 0.02338 ns in all

The repair at global routing had left margin on these register inputs, and the extracted
wires of the routed layout took it away, as on the grade's first routed layout (run 25). The grade
already ran ``eco/hold.tcl`` after the fill cells for this reason, so its settings moved to
``flow/config.mk`` and the first revision runs it too (commit 49f0c60). On run 33 it
buffered ten inputs of ``u_dispatch.d0_uop[0]``, the worst from -8.1 to +3.5 ps on the flow's
extraction. The grade's layout from the same files (run 35) came out byte for byte as the one laid out
before the move, on which ``--only slack,electrical`` had passed at +26.5 ps of setup and
+7.5 ps of hold.

Layout and sign-off
-------------------

The layouts and the project's own checks come from one ``make signoff
SIGNOFF_CONFIGS="rosebud rosebud_shrink rosebud_1000"`` at commit bd9cd67, on layouts that
the flow had already built from the same files, so that make rebuilt only the shrunk
revision and the views. Its own checks all passed on the three layouts (scan shift, reset X,
targets, pins, directed cases, the views of all three, the shrink's fixed edges, the grade's
drop-in and insertion delay), and run 33, the first revision's whole sign-off, passed:

.. code-block:: text

   SIGNOFF PASS rosebud: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole sign-offs run one after the other in that recipe, which would have ended past the
session's time, so the grade's (run 35) was started by hand beside the first revision's timing
audit, with the recipe's arguments but five jobs on seven cores. The recipe's shrunk run then
started beside it, and with three sign-offs in flight the machine's 47 GB ran out and the
kernel stopped four of its timers. That run and the recipe were stopped. A second shrunk run
with three jobs was stopped by the kernel in the same way after about 34 minutes, beside the
grade's. A third shrunk run, with four jobs, started while the grade's timing audit ended.
It had passed 11 checks, among them the frozen check (no change of ports, netlist, clock
tree, logic or pin order against run 33), lvs and equiv, when the session had to stop, so
run 34 has no verdict and the shrunk revision's whole sign-off stays open.

The grade's run passed, and its hold ECO buffered one dispatch input
(``u_dispatch.d0_uop[3][0]``):

.. code-block:: text

   SIGNOFF PASS rosebud_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========  ==========  ==========  ==================
Figure (sign-off)                  Run 33      Run 34      Run 35      Runs 29 to 31
                                   first       shrunk      grade
=================================  ==========  ==========  ==========  ==================
Setup slack, func at SS            +49.2 ps    open        +26.5 ps    +45.1, +45.1,
                                                                       +30.8 ps
Hold slack, worst (FF)             +4.8 ps     open        +7.5 ps     +7.2 ps each
Setup slack, shift at SS           +5.44 ns    open        +5.46 ns    +5.47, +5.47,
                                                                       +5.48 ns
Clock latency at SS (mean, clk)    306.3 ps    open        300.2 ps    293.8, 293.8,
                                                                       298.0 ps
Port-register skew                 11.1 ps     open        15.7 ps     11.1, 11.1, 17.6 ps
Static drop, VDD (estimate)        2.32%       open        2.41%       2.33, 2.33, 2.41%
Power at TT (estimate)             202.4 mW    open        213.4 mW    201.9, 201.9,
                                                                       213.7 mW
Utilization                        44.33%      48.23%      48.71%      44.52, 48.44,
                                                                       48.77%
SLVT share                         18.94%      18.94%      22.05%      18.69, 18.69,
                                                                       22.59%
Cells synthesized                  99,490      99,490      100,630     100,754, 100,754,
                                                                       100,156
Cells placed                       122,428     122,428     124,918     123,461, 123,461,
                                                                       124,649
Mutants killed, all and control    28/30,      open        28/30,      28/30, 17/20
                                   17/20                   16/20       (16/20 grade)
=================================  ==========  ==========  ==========  ==================

Power and drop rest on the register-file macros' typical-only models and are estimates. Power
without the macros' own Liberty power (124.4 mW) counts the specification's 38.4 mW for them.
The surviving mutants are those of the earlier runs (12, 24, 90, 102, 108, and 95 at 1.000 ns).
The shrink ECO moved 4 of 122,428 standard cells that lay beyond the new edge, where run 30's
moved none, and routed 32 nets again.

Not checked: no release run (``--release`` from a fresh clone) of these layouts was made.
