First routed layout
===================

Run 8 took the layout past the clock tree for the first time, through global and detailed
routing, fill and the GDS, to test the new stages before the RTL settled. It used a copy of
the RTL taken while the flush and replay-queue paths were being pipelined (``QUEUE_ENTRIES``
= 12), so its timing says more about that RTL than about the flow.

What the new stages do
----------------------

The clock tree is built with the SRAM clock pins taken off ``clk`` (``flow/pre_cts.tcl``),
because the tree builder would otherwise give the 24 SRAMs a tree of their own, clocked well
ahead of the registers. ``flow/post_cts.tcl`` then puts every SRAM back on the register
tree beside it, reads the constraints again with ``clock_tree_built`` set, and repairs setup
and hold at every corner with a hold margin of 10 ps. Clock wires are estimated on M5 (19
ohm/um) in place of the platform's average (51 ohm/um).

The tree of ``clk`` came out with 298 to 330 ps of insertion delay and 32 ps of skew over
12,493 sinks, and ``reg_clk`` with 88 to 90 ps over 63. The repair after it added 4,108 hold
buffers.

Results
-------

Timing at the slow corner, the last line on extracted wires and the sign-off line from
``signoff run --only slack,electrical``:

======================================  ========  ========  =========  ==========
Stage                                   WNS (ps)  TNS (ns)  Hold (ps)  Util.
======================================  ========  ========  =========  ==========
Placement, after setup repair           -77.3     -36.4     +0.9       45%
Clock tree, after repair                -122.2    -87.5     +1.4       46%
Global route, after repair              -88.2     -53.8     +1.7       47%
Routed, flow's extraction               -73.3     -29.7     +2.6       47%
Routed, sign-off (func, SS)             -62.2     -19.0     \-0.08 (TT) 47%
======================================  ========  ========  =========  ==========

Detailed routing ended with no violation. Sign-off reads setup 11 ps better than the flow's
own extraction, and it passed ``electrical`` (13 of 13 items). It failed ``slack`` on three
items:

.. code-block:: text

   fail setup/func/SS: -0.062193 ns (at least 0), u_flush_epoch.flush[4]$_DFF_P_/QN to
        u_flush_epoch.parked[0][1][7]$_SDFF_PP0_/D; 829 of 26938 endpoints miss, by 18.95 ns in all
   fail hold/func/TT: -8e-05 ns (at least 0), g_port[1].u_queue.g_entry[8].stored[30]$_DFF_P_/QN to
        g_port[1].u_queue.g_entry[11].stored[30]$_DFF_P_/SI; 1 of 26934 endpoints miss
   fail hold/shift/TT: the same path

Causes and fixes
----------------

Setup is the registered flush again. It fans out to the flush epochs, the replay queues and
the issue muxes in 27 to 34 gates, which is the path that the RTL is now splitting. No flow
setting was changed for it.

The hold miss is at the typical corner, which the flow did not repair: it had the slow and
fast corners only, and left this scan path at +2.6 ps against its margin of 10 ps. The flow
now repairs at all three corners (``CORNERS = slow typical fast``).

The global route ended 165 tracks over the capacity that the platform leaves after holding
back a quarter of each layer, on 155 gcell edges of the queue band. Every edge still had
free tracks, and the detailed router cleared the 13,166 violations of its first pass in
39 s. Run 9 (the next copy of the RTL, global route only) lowered the reserve to a fifth and
was still 27 tracks over, on 26 edges spread under the M6 straps and around the keep-out,
so the gate in ``make grt`` stopped it there. The reserve is now 15% on M2 to M7
(``flow/pre_global_route.tcl``).

The SRAMs hung straight on a leaf of the tree were clocked late. Their two clock pins load
50 fF, and in run 9 the replay queue farthest from its leaf driver saw its clock at 452 ps,
against 265 ps at the registers of its own queue. ``post_cts.tcl`` now gives each SRAM its
own buffer, fed from the net that drives the nearest leaf.

Not checked in this run: clock skew at the port registers, crossings, drop and the decks.
The RTL of run 8 changed under it, so none of its figures stands for the final design.
