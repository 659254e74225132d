Sign-off of the committed RTL
=============================

Run 13 is the layout of the RTL as committed at 03:44 (the fix of DR-17, 94,814 cells after
synthesis), built by the flow of run 11 without the area recovery of run 12, and signed off
as a whole (``signoff run --record``, patience 8). Run 14 repeats it with the port buffers
kept from repair, the fix for the one layout failure that run 13 showed.

Layout
------

======================================  ================  ================
Figure                                  Run 13            Run 14
======================================  ================  ================
Placement, setup and hold (ps)          +36.5, +0.2       +28.6, +0.2
Clock tree after repair (ps)            +15.7, +9.7       +31.6, +10.0
Hold buffers (tree, global route)       2,852, 2,082      3,454, 1,764
Global route (ps), overflow             +33.0, +10.3, 0   +21.1, +10.4, 0
Detailed route violations               0                 0
Flow's extraction, setup and hold (ps)  +54.8, +8.9       +34.4, +6.4
Standard cells                          111,186           111,519
SLVT share                              14.7%             8.5%
Utilization                             45.86%            45.91%
======================================  ================  ================

Sign-off of run 13
------------------

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      +73.9           +10.1
func   TT      +247.4          +11.6
func   FF      +291.1          +7.6
shift  SS      +5,484          +10.1
shift  TT      +5,624          +11.6
shift  FF      +5,701          +7.6
=====  ======  ==============  =============

The drop was 15.2 mV on VDD (2.2%) and 15.9 mV on VSS (2.3%), at the payload macros of
ports 0 and 2, with 99% of the cell pins within 5.6 and 10.0 mV. The power was 197 mW at the
typical corner.

One check of the layout failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1162 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: chk_ld_late

After global placement ``chk_ld_late`` drove an inverter, ``rebuffer2298``. Setup repair
after legal placement rebuilt the cone behind the port and replaced that inverter by a gate,
``remap21470``, which the port then drove directly. Run 11 had not met this only by chance.
``flow/pre_detail_place.tcl`` now sets the buffers and inverters on every signal port
(890 cells) as not to be touched, so repair can neither remove nor resize them. In run 14
``chk_ld_late`` still drives ``rebuffer2298`` at the end.

Run 14 read 20 ps less setup slack than run 13 at the final stage of the flow. Part of it
may be the port cells that repair can no longer size, part the spread between runs, which
was as large between runs 11 and 13 on nearly the same RTL.
