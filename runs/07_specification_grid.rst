Specification's grid
====================

Run 11 rebuilt the layout from synthesis with the power grid that the specification plans,
on the RTL as it stood at 01:56 (``QUEUE_ENTRIES`` = 12, 94,343 cells after synthesis), and
went through the whole sign-off again. It settles the two layout failures of run 10, the
drop and the M6 width markers, and it is the first run that passed the overflow gate of
``make grt`` with no limit lifted.

Grid
----

==============  ======================  ==========================
Layer           Run 10                  Run 11
==============  ======================  ==========================
M5              0.12 um, 5.4 um pitch   0.12 um, 2.16 um pitch
M6              0.288 um, 5.4 um        0.288 um, 4.32 um
M7              none                    0.544 um, 10.8 um
M8, M9          1.6 um, 20 um           1.6 um, 10.8 um
M6 to M8        via stacks from M5      through M7
Feed points     104 a net               184 a net (23 M9 pins)
==============  ======================  ==========================

Global routing
--------------

With the M5 to M8 stacks gone, the overflow at 15% of reserve fell from 26 tracks to 8,
and none of it lay under the M8 straps any more. The 8 tracks sat at the west edges of the
payload macros and at a corner of the keep-out. M6 is the only horizontal layer over the
SRAMs, since M2 and M4 end at their obstructions, so all east-west wiring across the
payload band runs on it. M6 now keeps its full capacity, and the global route ended with no
overflow at +18.3 ps setup and +10.0 ps hold.

This run also showed a fault in the gate. The router writes its congestion report only when
edges are left over capacity, so the gate read the report of the previous try and stopped
a clean route. ``make grt`` now deletes the old reports first, and ``post_global_route.tcl``
takes a missing report as no overflow.

Results
-------

======================================  ========  =========  ==========  ==========
Stage                                   WNS (ps)  TNS (ns)   Hold (ps)   Util.
======================================  ========  =========  ==========  ==========
Placement, after setup repair           +47.0     0          +3.1        44%
Clock tree, after repair                +3.3      0          +10.0       45%
Global route, after repair              +18.3     0          +10.0       46%
Routed, flow's extraction               +32.8     0          +11.9       46%
Routed, sign-off                        +49.3     0          +8.9 (FF)   45.7%
======================================  ========  =========  ==========  ==========

Sign-off's timing by mode and corner:

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      +49.3           +16.3
func   TT      +232.2          +12.1
func   FF      +286.3          +8.9
shift  SS      +5,459          +16.3
shift  TT      +5,622          +12.1
shift  FF      +5,714          +8.9
=====  ======  ==============  =============

Detailed routing cleared 14,510 violations of its first pass in 45 s. The layout has
111,681 standard cells and 24 macros, 10.1% of the cells SLVT, and 5,142 hold buffers
(3,299 after the tree and 1,843 at global route).

Sign-off passed ``drc`` and ``ir``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2614 s
   PASS  ir           2 of 2 items passed, 2920 s
           note: static, with ideal supplies: VDD at the 184 points of power.sources; VSS at the 184 points of power.sources

==================  ==============  ==============
Drop                VDD             VSS
==================  ==============  ==============
Worst               15.1 mV (2.2%)  16.1 mV (2.3%)
99% of cell pins    5.7 mV          10.1 mV
Average             1.3 mV          2.6 mV
==================  ==============  ==============

The power was 196 mW at the typical corner, as in run 10. The worst drop on both nets is
at the payload macros (``g_port[0].u_mux.u_payload.u_ram_hi`` on VDD, the port 2 and 3
payload macros on VSS), which sign-off charges 1.2 mW each. That is inside the limit of 3%
but above the block's own share of 1.5% (10.5 mV) that the specification's budget sets.
Only the macros go past it: 99% of the cell pins stay within 10.1 mV.

What failed
-----------

``bench``, ``coverage`` and ``mutants`` failed on the RTL itself (the chains and random
runs of the testbench), and ``rtl`` compares the layout with ``rtl/``, which changed again
after the copy that this run was built from. These are for the RTL, and no layout can clear
them until it stands still. ``make check-targets`` fails the utilization, 45.66% against
44% plus or minus one point, because the RTL grew by 14,500 cells over the estimate that
sized the core.

Not checked or open: the drop over the payload pairs against the block's 1.5% share, the
utilization target, and the timing audit's results, which are in ``runs/README.rst`` once
the run ends.
