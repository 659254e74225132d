The shrunk layout at 1,000 MHz
==============================

Run 23 times the shrunk revision's routed layout (run 22's, rebuilt byte for byte at commit
cbf2901) against the 1,000 MHz grade's constraints, before any layout work on the grade. The
sign-off's slack check ran with ``signoff run signoff/rosebud_1000.toml --only slack -D
flow=build/gap``, where ``build/gap`` holds links to the synthesized netlist and the shrunk
DEF and GDS. It failed at SS by 20.6 ps:

.. code-block:: text

   fail setup/func/SS: -0.020579 ns (at least 0), u_flush_epoch.flush[0]$_DFF_P_/QN to
        g_port[0].u_mux.r_replay_marked$_DFF_P_/D; 7 of 28670 endpoints miss, by 0.0521 ns in all
   figures: period_ns=1 setup_slack_ns=-0.020579 hold_slack_ns=0.007148

The seven ends are the port muxes' replay and park marks and the four ``disp_ready``
registers. TT and FF met with 206.1 and 275.4 ps, hold met at every corner (+7.1 ps at
FF) and shift mode met with 5.43 ns.

Gap by path class
-----------------

``make path-classes`` (``flow/path_classes.tcl``) times the same layout at SS on the flow's
own extraction, once with each grade's functional constraints, and gives the worst slack of
each class. Its slack on the worst path is 13 ps below the sign-off's (-33.8 against
-20.6 ps), so the table is read for the classes' order and the gap between the two clocks,
and the sign-off's figure above stands for the layout.

=========================================  ==============  ==============  ===============
Class (worst slack at SS, ps)              At 1.067 ns     At 1.000 ns     Ends failing
=========================================  ==============  ==============  ===============
Flush to the port muxes' marks             +33.2           -33.8           4
Shadow to ``disp_ready``                   +39.8           -27.2           3
Wakeup-select (ends in the queues)         +61.5           -5.5            1
Grant back to the wakeup tags              +72.7           +5.7            0
Issue ports and ``disp_ready`` out         +43.2           +3.2            0
Checker verdicts and load write-back in    +151.5          +121.5          0
Dispatch and flush in                      +178.8          +141.8          0
Payload macro read                         +479.0          +412.0          0
Crossings from ``reg_clk`` to ``clk``      +149.6          +82.6           0
=========================================  ==============  ==============  ===============

The whole 67 ps comes off the internal paths, while the input and output budgets shrink with
the period, so the ports lose only 27 to 40 ps. The gap lies in two classes. The registered
flush (``u_flush_epoch.flush[0]``) reaches the port muxes' marks through 30 cells (the
sign-off's report of the worst path), mostly SLVT already. The
``disp_ready`` path starts in a shadow stage and runs north to the dispatch registers under
the north edge. The checker inputs from the east and the payload read keep more than
100 ps, and the crossings 82 ps under the 1,000 ps bound.

What followed
-------------

The classes that miss are internal and short of 34 ps at most, against a repair and placement
that, on the first revision, were aimed at 1.067 ns. So the grade was laid out afresh with its
own constraints from synthesis on (run 24), with no east strip to hold cells away from the
east pins, and no RTL change was planned.
