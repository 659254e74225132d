Whole sign-off of the 1,000 MHz grade
=====================================

Run 27 is ``make signoff SIGNOFF_CONFIGS=rosebud_1000`` (``--record``) in the working
checkout at commit c5a7bba, on run 26's layout, which that commit builds. The make target
found both 1.0 revisions and the grade built and current, ran the whole sign-off of
``signoff/rosebud_1000.toml`` on twelve cores with eight jobs, and ran the grade's own
checks beside it on three more. The sign-off ran from 17:12 to 18:16 (64 minutes). Its
timing audit took 3,843 s here, against 9,664 s in run 22.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  rtl          6 of 6 items passed, 1881 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  clocks       16 of 16 items passed, 3843 s
   PASS  constrained  19 of 19 items passed, 3843 s
   PASS  sdc          21 of 21 items passed, 3844 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rosebud_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's configuration freezes nothing and lists no rebuilt view, so frozen and rebuilt
do not apply. The other three are as for 1.0: the kit has no antenna rules, no macro is a
hardened block, and no fault is listed. The record check wrote the 16 figures that
``runs/signoff.csv`` now holds for ``rosebud_1000``.

The own checks all passed: ``check-frozen-1.0`` (1.0's function and constraint files equal
those of fef1d99), ``check-rebuilt-1.0`` (the netlist and both 1.0 DEFs with the checksums of
runs 19 to 22), ``check-cases``, ``grade-scan-sim``, ``grade-xcheck``,
``grade-check-targets``, ``check-dropin``, ``check-insertion`` and ``grade-check-views``.

===================================  ==================  ==================
Figure (sign-off unless noted)       Shrunk revision     1,000 MHz grade
                                     (run 22)            (run 27)
===================================  ==================  ==================
Period of ``clk``                    1.067 ns            1.000 ns
Setup slack, func at SS              +46.4 ps            +35.1 ps
Hold slack, worst (FF)               +7.1 ps             +4.8 ps
Setup slack, shift at SS             +5.43 ns            +5.49 ns
Clock latency at SS (mean, clk)      309.5 ps            303.2 ps
Clock latency at TT and FF           224.0, 175.1 ps     216.9, 167.7 ps
Port-register skew                   12.4 ps             6.9 ps
Skew over all ``clk`` registers      30.1 ps             24.0 ps
Static drop, VDD and VSS (estimate)  2.34%, 2.21%        2.41%, 2.38%
Power at TT (estimate)               201.27 mW           211.87 mW
Utilization                          47.80%              47.88%
Cells placed                         120,846             120,889
Wire length                          \-                  1,130,369 um
Mutants killed, all and control      28 of 30, 17 of 20  28 of 30, 16 of 20
===================================  ==================  ==================

The mean clock arrival of ``clk`` at the 900 port registers that the clocks check counts is
6.3, 7.1 and 7.4 ps below the shrunk revision's at SS, TT and FF, within the 30 ps that the
drop-in allows. Power rises by 5.3%, about as the clock does. The SRAMs' two estimates
added together, their Liberty power and the 38.4 mW of the specification, make up 170.9 mW
of the 211.9 mW (the report's macro power).

Mutant 95
---------

The mutants check passed with 16 of 20 control mutants caught (the bar is 14), one fewer
than every 1.0 run. Mutant 95 survived:

.. code-block:: text

   survivor 95 (control): rtl/rosebud_shadow.sv:249: g_port[3].u_shadow.carry_now[0] stuck at 0 in
   'stage_carried[LATE_STAGE] || carry_now[LATE_STAGE]', in the logic of g_port[3].u_claim.late_carried

We ran the mutants check's own testbench (``+signoff_mutant=95``) on every one of the twelve
runs, once with ``+period_ns=1`` as the grade's design description gives it and once with
``+period_ns=1.067``. At 1.067 ns the runs ``replay``, ``flush``, ``random`` with seed 2
and ``random`` with seed 9 fail on it (for example "uop 2827 (thread 1 rob c6 port 3)
replayed in 3106, 7 cycles after its pass"), and at 1.000 ns all twelve pass. The RTL is
the same, so the difference lies in the bench. Its ``reg_clk`` runs at 4.0 ns from a fixed
start, so at 1.000 ns its edges keep one phase against ``clk`` in place of drifting, the
register accesses fall on other ``clk`` cycles, and the random runs draw other streams. The
case that the mutant breaks, a late carry on the store-address port, then does not arise
in a form that the bench's checks see. The bench is locked for this release, so the survivor is listed as a
miss in ``doc/verification.rst`` and the README, and no test was changed. The workload run
is longer for the same reason (4,844 cycles against 4,761).

Not checked
-----------

As in every earlier whole run, the DRC deck ran on 90 of the die's 450 windows and left
113,995 markers in 15 rules that stock blocks break too unjudged, and the lvs check traced
the GDS's metal and vias to the cells' pins without extracting devices, the register-file
macros taken as black boxes with their LEF pins.
