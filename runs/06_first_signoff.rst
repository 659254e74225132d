First whole sign-off
====================

Run 10 is the first layout that looked closed in the flow, and the first that the whole
sign-off command judged (``signoff run signoff/rosebud.toml``, both modes, every corner,
37 minutes). It used the RTL as it stood at 00:56, after the flush and replay-queue heads
had been pipelined, with ``QUEUE_ENTRIES`` = 12. The RTL changed again while the run was
under way, which matters for the function checks below.

Layout
------

==============================  ==============  =========================================
Figure                          Value           Note
==============================  ==============  =========================================
Cells (no fill or taps)         109,029         with 24 macros; 92,958 after synthesis
Utilization                     45%             19,046 um2 of cells, taps and macros
Hold buffers                    2,791           after the tree, 2,022 more at global route
Clock tree of ``clk``           284 to 310 ps   26 ps of skew when built
Global route overflow           26 tracks       26 gcell edges, 15% reserve
Detailed route                  0 violations
Flow's timing, extracted        +31.2 ps setup  +7.4 ps hold, worst corner
==============================  ==============  =========================================

The run went to detailed routing past the overflow gate (``ROUTE_OVERFLOW_LIMIT=30``),
because the overflow had not moved between 20% and 15% of reserve and the router had
cleared a far larger one in run 8.

Sign-off
--------

Timing passed in both modes at every corner (``slack`` 36 of 36 items):

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      +52.8           +8.7
func   TT      +247.3          +8.1
func   FF      +315.3          +4.4
shift  SS      +5,438          +8.7
shift  TT      +5,607          +8.1
shift  FF      +5,699          +4.4
=====  ======  ==============  =============

Sign-off read setup 22 ps better than the flow's own extraction (+31.2 ps). It also passed
``electrical``, ``corners``, ``parasitics``, ``placement``, ``grid``, ``macros``,
``routing``, ``lvs``, ``equiv``, ``crossings`` and ``power``. The failures fall into four
classes.

Supply drop
~~~~~~~~~~~

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2194 s
           fail drop/VDD: 21.009 % (at most 3), 147 mV at g_port[0].u_mux.u_payload.u_ram_hi (36.77, 53.904)
           fail drop/VSS: 22.464 % (at most 3), 157 mV at g_port[0].u_mux.u_payload.u_ram_hi (36.77, 53.136)

The average drop on VDD was 44 mV (6.3%) at 196 mW, two and a half times the 77 mW that
the specification assumed. The grid of this run was far sparser than the one that the
specification plans: M5 and M6 at a 5.4 um pitch, no M7, and M8 and M9 at 20 um. A 6.08 um
payload macro drawing 1.7 mA then hangs on one 0.12 um M5 strap a net, which reaches the
mesh only every 20 um, and that alone accounts for most of the 147 mV. The fix is the
specification's grid: M5 at 2.16 um, M6 at 4.32 um, M7 at 10.8 um joining M6 to M8, and M8
and M9 at 10.8 um, with the feed points moved onto the new M9 pins.

Metal width
~~~~~~~~~~~

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1902 s
           fail rule/M6.W.2: 93 of 'Max. vertical width of M6 : 640nm' at (169.86, 147.16) in rosebud,
                (175.26, 147.16) in rosebud, (170.05, 150.36) in rosebud and 90 more; stock blocks have none

The markers sit where the M5 straps cross the M8 straps. With no M7 straps, the grid joined
M5 to M8 by via stacks, and each stack leaves an M6 pad 1.536 um tall under the M8 strap.
The deck ran on 94 of 468 windows, so every such crossing is likely to break the rule. The
same pads cut about 25 M6 tracks under every M8 strap, and that is where 22 of the 26
overflowing tracks of the global route lay. Joining M6 to M8 through M7 straps removes the
stacks.

Unread inputs
~~~~~~~~~~~~~

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 145 s
           fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input": disp_uop[100],
                disp_uop[101], disp_uop[102], disp_uop[103], disp_uop[202] and 35 more
           fail listed: 1 [[allow]] names that match no finding: unread_input scan_in

The 40 inputs are the reserved bits 103 to 98 of each dispatch lane (24), which the
interface ignores, and ``reg_wdata[31:16]`` (16), since no writable register has a field
above bit 15. Both groups are now listed under ``[[allow]]`` with those reasons. The entry
for ``scan_in`` was written for the synthesized netlist, but in the final netlist the chains
read it, so it is gone.

Function
~~~~~~~~

``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``rtl`` failed on the RTL, not on the
layout. The testbench failed on the RTL itself (20 of 37 directed cases, and the chains,
replay and park runs), and the gate-level runs failed in the same way on the synthesized and
the final netlists. ``rtl`` found 728 registers whose next state differs from the RTL in
``rtl/``, which had moved on since the copy that this layout was built from. ``equiv``
proved the final netlist equal to the synthesized one.

What follows
------------

Run 11 takes the RTL as it stands, the specification's grid and the feed points on its M9
pins. Not checked in this run: the drop with the specification's grid, and the DRC of the
new via arrays between M6, M7 and M8.
