Area recovery at global route
=============================

Run 11 met timing with 49 ps of setup slack at sign-off but filled 45.66% of the core,
above the 44% target and outside the point allowed either way. Run 12 tried to hand that
slack back as area. It took the RTL as committed at 03:44 (94,814 cells after synthesis)
and added a recovery step after the repair at global route, ``repair_timing
-recover_power 50``, which trades the slack of paths that meet timing for smaller or slower
cells.

The stage's own recovery (``RECOVER_POWER``) stopped at once, because it reports power and
the flow has three corners loaded:

.. code-block:: text

   [ERROR STA-0103] there are several scenes: name one with -scene.

The step was therefore run from ``post_global_route.tcl``.

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
Cell area with macros (um2)             19,267      19,235
Utilization                             45.86%      45.79%
SLVT share of cells                     \-          9.46%
Setup slack, global route (ps)          \-          +18.4
======================================  ==========  ==========

The recovery resized 12,472 cells, but 8,352 of them only changed threshold voltage and
1,263 grew, so the area fell by 32 um2, less than a tenth of a point. The slack that repair
leaves is spread thin over many paths, and most cells on them are already at their
smallest size. The step has been taken out again.

What follows: the utilization target cannot be met by repair alone. The core would need
about 43,640 um2 for 19,200 um2 of cells at 44%, a die of about 261.3 x 174.2 um, or the
RTL would need about 700 um2 fewer cells. The outline is set by the specification, so this
stays open (``signoff/pending``, row ``utilization``).

Not checked: power. The Vt swaps should lower leakage, but the run was not signed off.
