Shrink ECO
==========

Run 18 made the shrunk revision from the routed database of run 17 (``6_final.odb``) with
``make shrink``, which runs ``eco/shrink.tcl`` and ``eco/shrink_route.tcl`` as the flow
variant ``shrink`` and then the stock final report and GDS steps. The east edge moved
21.6 um west, from a core edge at x = 267.84 um to 246.24 um, and the die became
248.4 x 180.0 um. The Layout flow's section "Shrunk revision" derives the width.

No standard cell had to move. The east strip's blockage had held the global placer of run 17
to x = 241.3 um and below, so nothing but taps and fill lay beyond the new edge. The ECO
removed 328 taps, moved the 650 east end caps to the new edge and cut the power grid there.
The 28 east pins moved to the new die edge at their own y, and the 28 nets that reach them
were the only ones with wire beyond the edge. They were routed again incrementally, setup
and hold stayed positive at the gate, so no repair ran and no cell was added.

The grid that the ECO leaves is the one that ``flow/pdn.tcl`` builds on the new core.
``make check-shrink-grid`` compares the supply shapes, vias and pins of the shrunk final
database with a grid that ``pdn.tcl`` makes on run 17's tap-cell database cut to the same
outline. All 282,502 were equal, and run 17's own grid differs, as it must.

The first detailed route of those nets was clean, but ran two of them (``ldwb_valid[0]``
among them) up the die's edge in the 2.16 um margin outside the core, where the wires of a
block that abuts could meet them. Run 17 had no such wire. The ECO now blocks the vertical
layers between the core edge and the die edge while it routes, and removes the blockage
afterwards. The route was clean again with the wires inside the core.

A timing repair forced onto the shrunk database, where no end failed, resized 12,541 cells
and padded 1,963 hold ends with 1,264 buffers, because before detailed routing the router's
repair sizes across the whole design and pads ends that meet narrowly. That would be no ECO.
The repair that ``eco/shrink.tcl`` runs when an end fails therefore has margins of
-0.1 ps, rebuilds no logic, keeps the clock network, and takes the router's option that keeps
it to failing paths from ``tools/tools.mk``. Forced in the same way, it resized 16 cells and
added none. This branch did not run in run 18, where nothing failed.

.. image:: ../doc/images/layout_shrink.png
   :width: 442

The picture (``make picture-shrink``) shows run 18 at the scale of run 17's in the README:
the same macro row and logic, with the east strip cut to 5.0 um beside the easternmost cells.

Reports
-------

``reports/.../shrink/6_0_shrink.txt``:

.. code-block:: text

   core_right_um 246.24
   die_right_um 248.4
   standard_cells 120846
   cells_moved 0
   cells_added 0
   flops 13541
   taps_removed 328
   end_caps_moved 650
   nets_rerouted 28
   overflow 0
   setup 21.2
   hold 10.0

The east pins, south to north, in the same order as in run 17: ``chk_ld_early``,
``chk_ld_late``, ``chk_ld_l2miss``, ``chk_ld_fill[0]`` to ``[4]``, ``chk_sta_early``,
``chk_sta_late``, ``ldwb_valid[0]`` and ``[1]``, ``ldwb_tag[0]`` to ``[15]``.

``make check-shrink``:

.. code-block:: text

   FIGURE pins_fixed_edges 904
   FIGURE pins_fixed_edges_moved 0
   FIGURE pins_east 28
   PASS north, south and west pins unmoved, east pins in order (build/dft/shrink/pins/rosebud_pins.tsv against build/flow/final/rosebud.def)
   PASS utilization 47.80% within 47 to 49%
   PASS slvt 13.12% of 120846 standard cells, at most 28%

Sign-off of slack, electrical and frozen (``signoff run signoff/rosebud_shrink.toml --only
slack,electrical,frozen``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 480 s
   PASS  electrical   13 of 13 items passed, 1272 s
   PASS  slack        36 of 36 items passed, 1275 s
   figures: period_ns=1.067 setup_slack_ns=0.046421 hold_slack_ns=0.007148

Its frozen check found no change in ports, netlist, clock tree, logic or pin order against
run 17's final DEF, with 0 cells added, removed, resized or moved, and 30 nets rerouted (the
router moved the wires of two neighbours of the 28). This run read the layout built before
the last edits of ``eco/shrink.tcl`` (a comment, and the margins and options of the repair
that did not run). ``make shrink`` with the committed scripts gave the same DEF, but for its
comment lines, and the same netlist.

Sign-off of the layout checks but DRC and LVS (``--only routing,placement,grid,ir``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 78 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  routing      6 of 6 items passed, 1923 s
   PASS  ir           2 of 2 items passed, 2315 s
   figures: die_area_um2=44712 core_area_um2=42836 cell_area_um2=15729 wire_length_um=1.1942e+06

Every cell is within 24.9 um of a tap, and no net is open or shorted. The drop is 16.4 mV on
VDD (2.34%) and 15.5 mV on VSS (2.21%) at the 198 and 207 feed points of the shrunk grid, at
the same macros and to the same tenth of a millivolt as in run 17, since the worst points lie
at the west end. The drop rests on the macros' typical-only models and is an estimate.

Sign-off of LVS (``--only lvs``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 461 s

Before and after
----------------

=========================================  ================  ================
Figure                                     Run 17            Run 18
=========================================  ================  ================
Die (um)                                   270.0 x 180.0     248.4 x 180.0
Core (um)                                  265.68 x 175.68   244.08 x 175.68
Utilization (rows' area)                   43.93%            47.80%
Standard cells moved, added                \-                0, 0
Taps, fill cells                           6,635, 177,889    6,307, 165,759
Nets routed again                          \-                28
Global route setup, hold (ps), overflow    +20.3, +10.0, 0   +21.2, +10.0, 0
Flow's extraction, setup and hold (ps)     +33.2, +8.4       +33.2, +8.4
Detailed route violations, antennas        0, 0              0, 0
Drop, VDD and VSS                          2.34%, 2.21%      2.34%, 2.21%
Sign-off setup (func, SS), hold (FF) (ps)  +46.4, +7.8       +46.4, +7.1
=========================================  ================  ================

Run 18 took 2 minutes on eight threads from the copied database to the GDS.

Open and unchecked
------------------

The script's own guards stop on an outline that the shrink cannot take. Each was run once on
run 17's database with a bad outline:

.. code-block:: text

   [ERROR FLW-0977] A VSS strap on M9 crosses the new core edge.     (core edge at 243.0 um)
   [ERROR FLW-0972] The new core edge is off the site grid.          (core edge at 246.25 um)
   [ERROR FLW-0970] The shrink moves the east edge only.             (core bottom at 4.32 um)

Hold at FF fell by 0.7 ps from run 17. Its worst path now starts at ``ldwb_tag[5]``, an east
input whose wire to its register became shorter when the pin moved west. It still meets
hold with the 8 ps of hold uncertainty included.

Neither the move of standard cells nor the timing repair ran in run 18. Both ran only in
trials: the forced repairs above, and one in which a cell put beyond the edge on purpose was
legalized inside it with every other cell locked and its two nets were routed again with the
28.

Whole sign-off
--------------

The whole sign-off of the shrunk revision (``signoff run signoff/rosebud_shrink.toml
--out build/signoff/shrink-final``) started at 16:28 on run 18's layout, from a working copy
of the branch that built it. Every check but the timing audit of the ports passed in the first
hour, DRC among them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  frozen       5 of 5 items passed, 1287 s
   PASS  gatesim      24 of 24 items passed, 1347 s
   PASS  lvs          7 of 7 items passed, 1755 s
   PASS  electrical   13 of 13 items passed, 1810 s
   PASS  slack        36 of 36 items passed, 1823 s
   PASS  power        4 of 4 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 2434 s
   PASS  ir           2 of 2 items passed, 2651 s
   PASS  rtl          6 of 6 items passed, 2856 s
   PASS  routing      6 of 6 items passed, 3206 s

The timing audit ended after 2 h 39 min with every item passed, and the run closed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9524 s
   PASS  constrained  19 of 19 items passed, 9524 s
   PASS  clocks       16 of 16 items passed, 9524 s
   PASS  sdc          21 of 21 items passed, 9525 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rosebud_shrink: run once with --record, and commit it
   SIGNOFF FAIL rosebud_shrink (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every check that judges the layout passed. The one failure is the record check, because the
working copy had no recorded figures for this configuration. They were recorded afterwards
by a run of size, placement, routing, power and slack with ``--record`` on the same layout
rebuilt by ``make shrink``, and its figures equal this run's (setup +46.4 ps, hold +7.1 ps,
201.27 mW, 42,836 um2 of core). The shrunk revision is not signed off until a whole run
passes with them, and ``signoff/pending`` lists the miss.

The lock check had nothing to compare in that working copy. Run from the repository's own
checkout, it passed for this configuration. A later run of size, placement, routing, power
and slack with ``--record`` wrote the shrunk revision's figures to ``runs/signoff.csv``.

The requirement asks for a move of about 7% of the width and for 48%. The move of 21.6 um is
8.0% of the die's width. The 48% alone would need 22.5 um, and the strap period put the edge
at 21.6 um and 47.80% (Layout flow, section "Shrunk revision").

Rebuild and views
-----------------

``make shrink views-shrink check-views-shrink``, run at commit da5508e into a separate build
folder that held a copy of run 17's results, rebuilt the shrunk revision from run 17's
database and gave the same DEF (apart from its date line) and the same netlist as run 18.
The views of the shrunk revision then passed their check:

.. code-block:: text

   FIGURE view_pins 932
   PASS views: 932 signal and 2 supply pins, size and places of the abstract and the pins of 2 timing models agree with .../shrink/final/rosebud.def
