Rosebud-RS integration notes
============================

Rosebud-RS is the uop scheduler that sits between rename, the load-store unit and
register read in each core, one instance a core. It is delivered as a hardened
flat block with top module ``rosebud`` in two revisions. The second revision is
narrower, to make room for the larger store buffer of the next stepping, and it
also comes in a 1,000 MHz grade with the same outline, pins and grid (section
"1,000 MHz grade"). Its port
behaviour is specified in ``doc/interface.rst`` and its structure, floorplan and
timing budgets in ``doc/specification.rst``. These notes cover what the core
around it must provide.

Clocks
------

===========  ==========  ===========  ===================================================
Clock        Functional  Scan shift   Source
===========  ==========  ===========  ===================================================
``clk``      937.5 MHz   100 MHz      core clock, ratio-locked to the DRAM clock
``reg_clk``  250 MHz     100 MHz      register port clock, any source, asynchronous
===========  ==========  ===========  ===================================================

``clk`` is a quarter of the 3,750 MHz DRAM clock of DDR5-7500 (7,500 MT/s), so the
core and the memory controller must take their clocks from one source at a fixed
4 to 1 ratio. The block has no port on the DRAM clock and no crossing to it.
All ports but the register port are on ``clk``. The block is timed at a
period of 1.067 ns, which is 0.33 ps longer than the true period of 1.0667 ns,
so the core's timing must allow that difference on paths that end in the block.

The ``clk`` pin is the root of the block's tree, at the middle of the west edge
(x = 0.042, y = 90.012 um, on M4), and ``reg_clk`` enters the same edge at
y = 33.756 um. Both pins keep these coordinates in the shrunk revision, whose
clock tree is the first revision's. The port budgets are counted from the mean
arrival of ``clk`` at the port registers, so the core's tree must balance its
own registers against that insertion delay. ``reg_clk`` is treated as
asynchronous to ``clk`` even if the chip derives it from the same source.

=====================================  ================  ================
Figure at SS (sign-off, clocks check)  First revision    Shrunk revision
=====================================  ================  ================
Insertion delay to the port registers  309.5 ps          309.5 ps
Skew over all ``clk`` registers        30.1 ps           30.1 ps
Port-register skew                     12.4 ps           12.4 ps
=====================================  ================  ================

At TT and FF the mean arrival at the 900 port registers of ``clk`` is 224.0 and
175.1 ps, and ``reg_clk`` reaches its 59 port registers at 77.4 ps at SS. The
figures come from the whole sign-off runs of run 17 and run 18, which the release
runs 20 and 22 measured again with the same values, and rest on the SRAMs'
typical-only model, so they are estimates. The timing views carry the
same delays in their arcs.

Resets
------

Each domain has its own active-low reset (``rst_n`` for ``clk``, ``reg_rst_n``
for ``reg_clk``). Either can be asserted and released asynchronously, in any
order and alone, because each is synchronized inside the block by two
flip-flops. The other domain runs on. While the core reset is active, ``disp_ready`` and
``iss_valid`` are low and register requests wait until it ends. The exact
behaviour, with the shortest reset pulse, is in ``doc/interface.rst``, section
"Resets".

Scan
----

The block has four mux-scan chains (``scan_in[3:0]``, ``scan_out[3:0]``) and one
shift enable (``scan_en``). Chains 0 to 2 hold the ``clk`` flip-flops and chain 3
the ``reg_clk`` flip-flops. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz, and in functional mode ``scan_en`` must be held at 0. The ASAP7 scan
flip-flop has only an inverted output, so each chain inverts at each stage. The
flow reports each chain's length, from which the test program knows the polarity
at ``scan_out``. Chains 0 to 2 hold about 4,200 flip-flops each, chain 3 about 60.

Pins and outline
----------------

====  ======================================  ========================================
Edge  Ports                                   Neighbour
====  ======================================  ========================================
N     ``disp_*``, ``flush_*``                 rename and the ROB
S     ``iss_*``                               register read
E     ``chk_*``, ``ldwb_*``                   load-store unit
W     ``fill_*``, ``reg_*``, clocks, resets,  L2 fill return, debug and control,
      ``scan_*``                              clock and test
====  ======================================  ========================================

Lane i of the dispatch link enters above port column i, and issue port i leaves
below it, with column 0 (ALU0) in the west and column 3 (store address) in the
east. Signal pins are on M5 on the north and south edges and on M4 on the east
and west edges (434 north, 376 south, 28 east, 94 west). Every signal pin's
edge, layer and centre are listed for each revision in ``doc/pins``
(``rosebud_pins.tsv`` and ``rosebud_shrink_pins.tsv``). Both tables are
generated by ``make pin-tables`` (``scripts/dump_pins.py``) from the routed DEFs,
and the sign-off's rebuilt check holds the committed copies to the layouts.

=======================  ================  ==========================================
Figure                   First revision    Second revision
=======================  ================  ==========================================
Die (um)                 270.0 x 180.0     248.4 x 180.0, the east edge 21.6 um
                                           further west
Core (um)                265.68 x 175.68   244.08 x 175.68
Utilization              43.93% (run 17)   47.80% (run 18)
North, south, west pins  as placed         same coordinates
East pins                as placed         moved with the edge, same order and y
Macros and keep-out      as placed         same coordinates
Clock root               as placed         same coordinates
=======================  ================  ==========================================

The move is derived in the specification, section "Outline". The second
revision is signed off by run 22, its release run under ``--release`` from a
fresh clone of commit 979ffbf (``SIGNOFF PASS``, 31 checks passed), and its
figures equal run 18's.

Monitor keep-out
----------------

The process and thermal monitor's site is a 10 x 10 um keep-out from (166.88,
142.56) to (176.88, 152.56) um in both revisions and in the 1,000 MHz grade, as
the routed layouts hold it. The block places no cell there
and routes no wire on M1 to M4 over it, while its own wires on M5 to M7 pass
above. Note that the abstract LEF covers the whole block on every layer, the
keep-out included. A top that places the monitor there must open that window in
the abstract's obstructions on M1 to M4 and the placement layers, and the block
reserves no tracks on M5 and above for the monitor's connections.

The second revision is an ECO on the signed-off database of the first. Rename,
register read and the fill and register connections therefore keep their routes,
and only the load-store unit's connections on the east edge follow the edge.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``, with
8-bit address and 32-bit data. Each direction has a budget of 1.6 ns of the
4.0 ns period. An access takes about four ``reg_clk`` cycles and four ``clk``
cycles each way. The handshake and the register map (watchdog limit and status,
replay counters for each kind, port and thread, and occupancy views) are in
``doc/interface.rst``, section "Register port".

Power
-----

The block's supplies are VDD and VSS on M9 straps, 1.6 um wide, one of each net
every 10.8 um, running north to south across the whole core. The first revision
has 24 VDD and 25 VSS pins, VDD from x = 11.56 um and VSS from x = 6.16 um. The
shrink keeps those that lie west of its east edge, 22 VDD and 23 VSS. The block has no bumps of its own. The core's grid must cross each M9
strap with a horizontal strap on the Pad layer at a pitch of 21.6 um or less,
with a via array at each crossing. The block's drop analysis feeds at those
crossings, nine rows 19.52 um apart on each pin (216 points on VDD and 225 on
VSS in the first revision, 198 and 207 in the shrunk one, as each sign-off
configuration lists them under ``[power]``). With point feeds at the bump pitch alone the drop would reach about 7% at
the measured power.

The sign-off of layout run 17 gave 201.3 mW at the typical corner, or 287 mA a
rail at 0.7 V. That figure adds two estimates of the 24 SRAMs: their models' own
Liberty power (124.4 mW) and the 38.4 mW that the specification gives them.
With the SRAMs at 38.4 mW alone the block draws 76.9 mW, close to the 77 mW
that was planned, and the SRAM part is concentrated in the south of the block.
Both figures are estimates, because the SRAMs have only a typical model, and
the drop below was computed with the larger one.

The static drop limit is 3% a rail from the bump to the cell. The drops of the
levels add, so the limit is shared.

==============================================  ========  =======
Part                                            Share     at 0.7 V
==============================================  ========  =======
Block, from the crossings to the cell pins      1.5%      10.5 mV
Core grid and bumps, down to the crossings      1.5%      10.5 mV
==============================================  ========  =======

The block takes more than its part. Run 17's sign-off measured a worst static
drop of 16.4 mV (2.34%) on VDD and 15.5 mV (2.21%) on VSS from the crossings to
the cell pins, also estimates on the SRAMs' typical models. The whole path then
stays within 3% only if the core's grid and bumps drop no more than 0.66% on VDD
and 0.79% on VSS down to the crossings.

What the block expects of rename
--------------------------------

- Lane i carries only uops for port i (0 and 1 ALU, 2 load, 3 store address).
- Each thread's uops arrive in program order across the lanes, with ROB ids as
  ``doc/interface.rst`` states in section "ROB ids and age".
- ``src_ready`` is set only for a source that is written back and not
  speculative. Reserved bits 103:98 are driven as 0.
- A destination tag is reused only as section "Tag reuse" allows. The block's
  ready table relies on that gap, and needs it after a flushed writer too.
- Rename keeps no more uops of a thread for one port in the block than section
  "Replay queues" allows, which is what keeps the replay queues from
  overflowing.
- Rename honours ``disp_ready`` on each lane. The cases in which it falls are
  listed in section "Dispatch".

What the block expects of the load-store unit
---------------------------------------------

- Verdicts arrive at fixed distances from each pass on the load and
  store-address ports, the early one in I+3 and the late one in I+8.
  ``chk_ld_l2miss`` comes with the fill tag on ``chk_ld_fill`` and implies a late
  failure. Values in other cycles are ignored.
- A fill may return before the L2-miss verdict that names its tag, but no
  earlier than 15 cycles before it, because the block remembers the fills of the
  16 cycles up to and including the verdict. An older fill is lost, the load
  parks and waits for a fill that already came, and its thread stops. The
  watchdog cannot see this because nothing loops.
- Each fill tag reported with an L2 miss is later returned on ``fill_*``.
- A load whose class waits for writeback (``wb_wake``) has its destination tag
  driven on ``ldwb_*`` once its data is final. These tags carry no speculation.
- A store whose data is not ready is reported as an early failure of the load
  that depends on it. The watchdog resolves a store-forwarding deadlock, at the
  cost of a trip in ``WD_STATUS``.

1,000 MHz grade
---------------

The 1,000 MHz grade replaces the shrunk revision at the core's top level without
a change there. Its ``clk`` is a quarter of the 4,000 MHz DRAM clock of DDR5-8000,
ratio-locked as before, and ``reg_clk`` and the scan shift clocks are unchanged.
The grade is laid out afresh from the same RTL, so its cells, tree and routes
differ from the shrunk revision's, while the following are exactly the shrunk
revision's: the die and core (248.4 x 180.0 um), every signal pin's edge, layer,
rectangle and centre (``doc/pins/rosebud_shrink_pins.tsv``), the 22 VDD and 23
VSS pins on M9, the monitor keep-out and the clock pins. ``make check-dropin``
compares the built layout with the shrunk revision's on all of these. The grade
is signed off by run 28, its release run under ``--release`` from a fresh clone
of commit 75c48ad (``SIGNOFF PASS``, 29 checks passed), with the figures of
run 27: setup +35.1 ps at SS, hold +4.8 ps at FF and a port-register skew of
6.9 ps.

The port budgets keep their share of the period of the clock that each refers
to, so the core's units must meet them at 1,000 MHz too:

==========================================  ======================  ==============
Ports                                       Budget                  At 1,000 MHz
==========================================  ======================  ==============
``disp_*`` in and ``disp_ready`` out        40% of ``clk``          400 ps
``flush_*`` in                              45% of ``clk``          450 ps
``chk_*`` in                                55% of ``clk``          550 ps
``ldwb_*`` and ``fill_*`` in                50% of ``clk``          500 ps
``iss_*`` out                               40% of ``clk``          400 ps
``scan_en``, chains 0 to 2 in and out       40% of ``clk``          400 ps
``scan_in[3]``, ``scan_out[3]``             40% of ``reg_clk``      1,600 ps
``reg_*`` in and out                        1.6 ns of ``reg_clk``   1,600 ps
==========================================  ======================  ==============

The crossing from ``reg_clk`` to ``clk`` and the ``rst_n`` input are bounded
at 1,000 ps, one period of the grade's ``clk``, and the crossing into
``reg_clk`` and ``reg_rst_n`` at 4,000 ps as before. The grade's constraints
are in ``constraints_1000/``.

The mean insertion delay of ``clk`` at the 896 port registers that
``flow/clock_insertion.tcl`` counts, measured on the flow's extraction a corner
a session (``make check-insertion`` in runs 27 and 28), is within 8 ps of the
shrunk revision's, so a core tree balanced for the shrunk revision serves the
grade too. The sign-off's clocks check, over its 900 port registers, gives
303.2, 216.9 and 167.7 ps at SS, TT and FF for the grade. These figures rest on
the SRAMs' typical-only model and are estimates.

=========  ==================  ==================  ===============================
Corner     Shrunk revision     1,000 MHz grade     Grade's farthest port register
=========  ==================  ==================  ===============================
SS         309.96 ps           303.67 ps           8.29 ps from the mean
TT         225.20 ps           217.83 ps           5.62 ps from the mean
FF         176.79 ps           169.09 ps           7.55 ps from the mean
=========  ==================  ==================  ===============================

``make grade-views`` writes the grade's views into
``build/flow/rosebud_1000/views`` and its GDS, DEF and netlist stand in
``build/flow/rosebud_1000/final``, with the same kinds of view as the revisions
below. The timing models carry the grade's arcs and the SDC its 1,000 ps clock.

Hand-off views
--------------

``make views views-shrink`` writes the views of both revisions from their final
databases, into ``build/flow/views`` and ``build/flow/shrink/views``. The GDS and
DEF stand in each revision's ``final`` folder (``build/flow/final`` and
``build/flow/shrink/final``). None of these files is committed.
``make check-views`` and ``make check-views-shrink`` compare the abstract and
both timing models with the DEF: every signal pin with its direction, the
abstract's size and each pin's layer and place, and the clock pins.

==============  ===========================================================
View            Notes
==============  ===========================================================
GDS             the SRAMs are empty cells, because the kit has no layout
                for them
LEF abstract    ``rosebud.lef``, signal pins on M4 and M5, supply pins on
                M9 (24 VDD, 25 VSS)
Liberty         ``rosebud_slow.lib`` (SS) and ``rosebud_fast.lib`` (FF),
                each written in its own session from the functional SDC
                without driving cells
Netlist         ``rosebud.v``, Verilog after scan stitching and routing
SPEF            ``rosebud.spef``, the flow's extraction, whose one set of
                RC rules serves both corners in this kit
SDC             ``rosebud_func.sdc`` and ``rosebud_shift.sdc``, each mode
                as the timer wrote it in a session of its own
Pin table       ``rosebud_pins.tsv``, committed in ``doc/pins``
==============  ===========================================================

The timing models leave out exceptions that are given with ``-to`` or
``-through``, so they can be tighter than the block. In this block those are
the hold false paths and maximum delays of the register port's crossings and
of the two reset inputs, which the top must constrain as the block's SDC does.
In run 17's views 891 of the 932 signal pins have timing arcs. The other 41 are
the 40 inputs that the block never reads and ``scan_en``, which the functional
SDC holds at 0.

Timing through the SRAMs rests on the kit's typical-only model with a 10%
derate, so the figures that involve them are estimates. The register port's
crossings are bounded by maximum delays in the SDC. They are not false paths,
and the core's timing must keep them.
