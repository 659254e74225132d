First synthesis of the full RTL
===============================

The first synthesis of the whole block (``make synth``, slow corner, LVT, RVT and SLVT,
registers kept as the RTL names them) gave 86,315 cells at N = 16, against the plan's
58,000. The queue size N is a constant of the RTL (``QUEUE_ENTRIES`` in
``rosebud_pkg.sv``), so N = 12 and N = 20 were synthesized from copies under
``build/flow/`` with only that constant changed.

Cells by unit
-------------

Counts at N = 16, by the kept modules of the synthesized netlist. Cells of the top
module itself (glue between the units, and the inverters that the QN-only flops need)
count as "top".

==========================================  ========
Unit                                        Cells
==========================================  ========
Issue queues (4)                            34,820
Dispatch                                    14,387
Top module                                  13,999
Ready table                                 9,128
Shadows and checkers (4)                    3,717
Issue muxes with payload wrappers (4)       3,487
Registers                                   2,206
Replay queues (8)                           2,181
Flush epochs                                874
Register port                               630
Load slots                                  585
Release                                     226
Watchdog                                    42
Wakeup buses                                20
Slot claims (4)                             10
Reset synchronizer                          3
Total, 24 macros aside                      86,291
==========================================  ========

Of these, 12,639 are flops and 134 clock gates. RVT took 78.5% of the cells, LVT 11.7%
and SLVT 9.8%.

Queue size
----------

=====  ========  =========  ============  ===================================
N      Cells     Flops      Area (um2)    Synthesis estimate of the clock
=====  ========  =========  ============  ===================================
12     79,801    11,143     14,789.5      met, 9 ps to spare
16     86,315    12,639     15,786.1      missed by 292 ps
20     94,960    14,199     17,083.0      missed by 421 ps
=====  ========  =========  ============  ===================================

The area includes the 24 macros (4,562 um2). Each queue entry more adds about 1,900
cells, mostly in the queues and their age matrices. N = 12, the bottom of the range,
comes nearest 50,000 and still lies 60% above it. Against the plan, the dispatch unit
(planned at 3,000 cells with the free lists) and the top module (4,358 of its cells are
``INVx1``) take most of the excess.

What follows
------------

N is for the RTL to set. We recommend N = 12, which also met the clock in the synthesis
estimate while N = 16 and 20 did not. The RTL changed after this run, and at N = 16 it
later gave 82,490 cells; the counts above are those of the first full RTL.

Not checked here: the counts of the hierarchical report depend on how synthesis groups
cells into kept modules. At N = 12 it built the queues into the top module, so that run
is given only in total.
