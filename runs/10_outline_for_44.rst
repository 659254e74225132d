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
with the bench of commit 3693b1e. It had not finished after two hours, when this record was
written: clocks, sdc, constrained, exceptions, goals, faults, levels and record were still
running, and every check that had finished passed or had nothing to judge:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  lvs          7 of 7 items passed, 1203 s
   PASS  electrical   13 of 13 items passed, 2396 s
   PASS  slack        36 of 36 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  power        4 of 4 items passed, 2596 s
   PASS  rtl          6 of 6 items passed, 2844 s
   PASS  ir           2 of 2 items passed, 3022 s
   PASS  routing      6 of 6 items passed, 3274 s

Setup slack was +46.4 ps (func, SS) and hold +7.8 ps (FF), with shift mode above +5.4 ns
of setup at every corner.

The drop was 16.4 mV on VDD (2.34%) and 15.5 mV on VSS (2.21%), with the 216 and 225 feed
points of the new core, against 2.2% and 2.3% in run 11 on the smaller core. Power and
drop rest on the macros' typical-only models and are estimates. ``runs/signoff.csv`` holds
the run's figures.

An earlier whole sign-off of the same layout, with the bench as it stood before the
scoreboard knew the rules of DR-18 to DR-25, was stopped after 110 minutes in favour of
this one. Every layout, timing and deck check that it had finished passed.
