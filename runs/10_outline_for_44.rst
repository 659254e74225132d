Outline for 44% utilization
===========================

Runs 15 to 17 rebuilt the layout on a new machine, took in the RTL with the fixes of
DR-18 and DR-19 to DR-25, and sized the outline for the 44% target from the measured
area. Every stage was rebuilt from the committed files.

Run 15 repeated run 14 (RTL of the DR-17 fix, port buffers kept from repair) and gave the
same placed and clock-tree figures to the tenth of a picosecond. Its slack and electrical
checks passed at sign-off, so keeping the port buffers cured run 13's one layout failure:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1137 s
   PASS  slack        36 of 36 items passed, 1140 s
   figures: period_ns=1.067 setup_slack_ns=0.046471 hold_slack_ns=0.004429

Run 16 placed the new RTL (98,930 cells after synthesis, up from 94,814) on the old core.
Placement met timing with +35.3 ps, but the cells, taps and macros took 19,780 um2, 47% of
the core before the clock tree. Run 15 had grown by 3.8% from placement to the routed
layout, so the routed area was expected at 20,540 um2, and 44% of that asks for a core of
46,680 um2. With the 2.16 um margin and 1.5:1, that is a die of 270.0 x 180.0 um.

Run 17 was the first on that outline, with the RTL of commit b6cefce (101,042 cells after
synthesis). It needed two fixes before routing:

- Detailed placement stopped on 19 taps under the monitor keep-out (``DPL-0033``). The
  keep-out had missed the tap columns on the old core by chance. ``taps.tcl`` now removes
  the taps under a hard blockage.
- Global routing left two gcell edges one track over, at (179.0, 152.2), beside the
  keep-out's north-east corner, where the nets that go round it met cells packed against
  its edge. A 3 um ring around the keep-out at half the density removed the overflow at
  the next global route and cost nothing in slack.

======================================  ================  ================
Figure                                  Run 16            Run 17
======================================  ================  ================
Core (um)                               252.18 x 166.68   265.68 x 175.68
Placement, setup and hold (ps)          +35.3, +1.6       +33.8, +2.0
Global route (ps), overflow             \-                +20.3, +10.0, 0
Detailed route violations, antennas     \-                0, 0
Flow's extraction, setup and hold (ps)  \-                +33.2, +8.4
Standard cells                          \-                120,846
SLVT share                              \-                13.1%
Utilization                             47% (placed)      43.93%
======================================  ================  ================

Run 17 was built with four threads up to global route and eight for detailed routing.

Sign-off of run 17
------------------

The whole sign-off (``signoff run signoff/rosebud.toml --record``) ran on run 17's layout
at commit 67dce96, in both modes at the SS, TT and FF corners, and gave SIGNOFF PASS in
2 h 51 min. The timing audit of the ports (clocks, sdc, constrained and exceptions) took
all but the first hour of it:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  lvs          7 of 7 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 2412 s
   PASS  electrical   13 of 13 items passed, 2420 s
   PASS  slack        36 of 36 items passed, 2438 s
   PASS  ir           2 of 2 items passed, 2740 s
   PASS  routing      6 of 6 items passed, 3287 s
   PASS  exceptions   3 of 3 items passed, 10268 s
   PASS  clocks       16 of 16 items passed, 10269 s
   PASS  sdc          21 of 21 items passed, 10271 s
   SIGNOFF PASS rosebud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================
Figure (``report.json``)               Run 17
=====================================  ==========================
Setup slack, func SS                   +46.4 ps
Hold slack, worst (FF)                 +7.8 ps
Setup slack, shift SS                  +5.43 ns
Clock latency at SS, skew              309.5 ps, 30.1 ps
Port-register skew, clock slew         12.4 ps, 32.7 ps
Static drop                            2.34% VDD (16.4 mV), 2.21% VSS
Power at TT (estimate)                 201.3 mW
Mutants killed                         27 of 30, 17 of 20 in control logic
=====================================  ==========================

The drop was 16.4 mV on VDD (2.34%) and 15.5 mV on VSS (2.21%), with the 216 and 225 feed
points of the new core, against 2.2% and 2.3% in run 11 on the smaller core.

Of the 201.3 mW, 162.8 mW is macro power, and that is the register-file models' own
Liberty power (124.4 mW) plus the 38.4 mW that the specification counts for the 24 macros,
which the sign-off command adds to each instance. The cells take the other 38.5 mW. Counted
as the specification asks, with the macros at their 38.4 mW alone, the block draws 76.9 mW,
against the plan's 77 mW. Power and drop rest on the macros' typical-only models and are
estimates, and the drop was computed with the larger figure. ``runs/signoff.csv`` holds the
run's figures.

Two earlier whole runs of the same layout were stopped before their timing audit ended, the
first after 110 minutes in favour of a newer bench and the second at the end of a working
session. Every check that they had finished passed.
