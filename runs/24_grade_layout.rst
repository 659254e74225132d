Laying out the 1,000 MHz grade
==============================

Runs 24 to 26 lay out the 1,000 MHz grade afresh from the frozen RTL at the shrunk outline,
with ``make grade-grt`` and ``make grade-final`` (``mk/rosebud_1000.mk``) on eight threads.
Each run starts from synthesis with the grade's constraints, which gave 100,132 cells
(101,042 for the 937.5 MHz grade), and keeps every pin, supply pin and the keep-out of the
shrunk revision. The first floorplan keeps the four port columns where the released one has
them, under their dispatch lanes and issue ports, and drops the east strip.

.. image:: ../doc/images/layout_1000.png
   :width: 480

The picture is the placement of run 26, the signed-off layout, with the routing left out
(``make picture-1000``): the replay-queue row on the south edge, the payload pairs above
it, the keep-out in the north-east and the cells that now fill the 19.6 um east of the last
column.

Run 24: one track of overflow
-----------------------------

Global routing met timing on the flow's estimate but left one track of overflow, so the gate
of ``make grt`` rejected it:

.. code-block:: text

   overflow 1
   overflow_edges 1
   setup 19.5
   hold 10.0

The router's passes had come down from 22,080 tracks to 5, and the last congested edges all
lay at the south mouths of the payload pairs' pin channels, for example at (89.5, 45.0) um
beside the hi half of port 1 and at (145.9, 45.0) um beside port 2's. Both macros of a pair
face the 7.02 um channel with their pins, and there the nets into them meet the east-west
traffic of the band between the replay row and the payload row. The channel was widened to
9.72 um, ten M4 tracks more (``flow/rosebud_1000/geometry.tcl``). Run 24 also placed the
keep-out 0.144 um too far north, at the y of the released script's arithmetic rather than at
the row-snapped y of the shrunk layout. The drop-in check found it, and run 25 has it at
142.56 um.

Run 25: routed, with one hold miss
----------------------------------

With the wider channels, global routing ended with no overflow, +17.9 ps of setup and +10.0
ps of hold. Detailed routing left no violation, and the flow's extracted timing gave +25.1 ps
at SS. The sign-off's slack and electrical checks (``--only slack,electrical``) passed setup
by 35.1 ps, the electrical check in full, and failed hold at FF on one register:

.. code-block:: text

   fail hold/func/FF: -0.001612 ns (at least 0), disp_uop[8] to u_dispatch.d0_uop[0][8]$_DFF_P_/D;
        1 of 28666 endpoints miss, by 0.001612 ns in all
   figures: period_ns=1 setup_slack_ns=0.035126 hold_slack_ns=-0.001612

The path runs from a dispatch input straight into a ``d0_uop`` register, whose clock arrives
later than the mean from which the input budget counts. Global routing had left 15.5 ps on it
at SS, and the extracted wires took it below zero at FF.

Run 26: the hold ECO
--------------------

The last picoseconds depend on the extracted wires, so they are mended on the routed
database. ``eco/hold.tcl`` runs after the fill cells of the route stage. It extracts the
wires, times hold at every corner and puts a buffer ahead of each register input that meets
hold by less than 4 ps, provided the input keeps 50 ps of setup slack. Only the buffers move
in placement, and only their nets are routed again. The flow is otherwise that of run 25,
and its stages up to global routing gave the same figures.

.. code-block:: text

   FLW-1052 u_dispatch.d0_uop[0][8]$_DFF_P_/D: hold -2.4 ps, setup 423.4 ps.
   ...      (six more d0_uop inputs, from +0.8 to +3.7 ps, each with 392 ps or more of setup)
   FLW-1054 7 register inputs buffered for hold.

After the ECO the seven inputs had 9.1 to 15.9 ps of hold on the flow's extraction, the
router reported no violation, and the sign-off's slack and electrical checks passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 592 s
   PASS  slack        36 of 36 items passed, 594 s
   figures: period_ns=1 setup_slack_ns=0.035126 hold_slack_ns=0.004775

==============================  ============  ============  ============  ==============
Figure                          Run 24        Run 25        Run 26        Shrunk at 1 GHz
                                                                          (run 23)
==============================  ============  ============  ============  ==============
Overflow after global route     1 track       0             0             0
Setup at global route (flow)    +19.5 ps      +17.9 ps      +17.9 ps      \-
Setup at SS (sign-off)          \-            +35.1 ps      +35.1 ps      -20.6 ps
Hold, worst corner (sign-off)   \-            -1.6 ps (FF)  +4.8 ps       +7.1 ps
Area of cells and macros        20,576 um2    20,511 um2    20,511 um2    20,476 um2
Utilization                     48% (flow)    48% (flow)    47.88%        47.80%
SLVT share                      \-            \-            19.58%        13.1%
==============================  ============  ============  ============  ==============

The project's own checks passed on run 26's layout: utilization 47.88% against 48 +/- 1%
and SLVT 19.58% of 120,889 cells (``grade-check-targets``), the drop-in comparison with the
shrunk revision (``check-dropin``), the insertion delay at SS, TT and FF within 8 ps of the
shrunk revision's with every port register within 8.3 ps of its mean (``check-insertion``),
scan shift through all four chains (``grade-scan-sim``), reset X on the RTL and both
netlists (``grade-xcheck``), and the views against the DEF (``grade-check-views``).

By path class (``make grade-path-classes``, the flow's extraction at SS), every class of
run 23 now meets: flush to the port muxes' marks +36.2 ps (from -33.8), shadow to
``disp_ready`` +44.9 ps (from -27.2), wakeup-select +64.7 ps, and the worst path of all,
from shadow stage 9 into port 1's replay mark, +25.1 ps. So the three attempts that the plan
allows were not needed, and the RTL is unchanged.
