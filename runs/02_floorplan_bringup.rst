Floorplan and CI bring-up
=========================

These runs brought the floorplan, scan and CI steps up to global placement. Until
``rtl/rosebud.sv`` elaborated they ran on a temporary netlist with the block's ports and
its 24 macros behind the same wrappers (about 40,000 cells, kept under ``build/`` and
never committed). The last three faults below were met on the real RTL.

Supply mesh
-----------

The first grid joined M6 to M8 directly. Both layers run east to west, so the vias
could only stand where two straps overlap, and the grid generator removed all 5,428 of
those on VSS and left the M6 straps as an unfilled channel (the lines are in
``tools/log_excerpts.rst``). The mesh now reaches down to the vertical M5 straps by stacked vias where they cross
M8. Afterwards pdngen warned only of 11 missing M4 to M5 vias at the edge of a payload
macro, and ``check_power_grid`` found every shape of VDD and VSS connected.

Scan ports
----------

The RTL ties ``scan_out`` low through a tie cell and a buffer. The global placement step
removes buffers before it places, so the stitch found the tie cell on the port
(``FLW-0943 scan_out[0] is not driven by a buffer``). The stitch now takes either form,
drops the tie cell and puts a buffer between the last flop and the port. ``scan_in``
drives nothing in the RTL, so it gets its buffer the same way. The new buffers had no
supply connection until the stitch ran ``global_connect`` (16 open supply pins).

Reset synchronizers
-------------------

``check_setup`` counts the first stage of each reset synchronizer (two endpoints) as
unconstrained, although the ``set_max_delay`` from ``rst_n`` and ``reg_rst_n`` times it.
An early sign-off run on the globally placed DEF passed ``constrained``, ``exceptions``,
``sdc`` and the tap rule, with the note "timed by set_max_delay alone, with no port
budget: reg_rst_n, rst_n". The CI check now passes an endpoint that check_setup lists
only if ``report_checks`` finds a path to it under a ``set_max_delay``.

East strip
----------

Detailed placement stopped on the partial blockage of the east strip, which it takes for
a hard one: 928 taps and end caps in the strip counted as illegal. A blockage that is both soft and partial passed the detailed placer but was written to
DEF as ``+ SOFT + PARTIAL``, which OpenROAD's DEF reader refuses (DEFPARS-6543), so
neither the pictures nor sign-off could read the layout. The blockage is now partial
only, and ``flow/pre_detail_place.tcl`` removes it after global placement, which has
already thinned the strip. The DEF that CI checks is written before that step and still
holds it.

The cap on the strip was 25% in runs 3 to 7. Against the average density of the cells
over the free core after global placement (37%) that was too high for "half the average",
so it is now 18%. The CI flow passed with it, at 43.4% utilization after global
placement.

Checks seen to fail
-------------------

====================================  ========================================================
Check                                 Bad input and result
====================================  ========================================================
``scripts/check_floorplan.py``        ``tests/cases/floorplan_bad.def``: 26 of 31 checks fail
``flow/sdc_log_check.py``             a log of four constraints on names that do not exist:
                                      "5 constraints match nothing", exit 1
``flow/check_placed.tcl``             the placed design before the two fixes above: "FAIL:
                                      2 unconstrained endpoints", "FAIL: 16 supply pins are
                                      not connected"
equivalence check                     the placed netlist with one ``AND2x2`` turned into an
                                      ``OR2x2``: not equivalent (exit 1), the difference found
                                      at ``g_port[1].u_mux.u_payload.u_ram_lo.waddr_in[4]``
                                      after 12.5 minutes on 4 threads
====================================  ========================================================

The same check passes on the unchanged netlist in under a minute on 8 threads. One CI
run ended without an answer after its 15-minute budget, on a netlist whose RTL was being
edited while the flow ran, and with no reset named in the job. The job now names both
resets and holds them for four cycles, and the whole CI flow on a copy of the RTL that
stood still (synthesis to the equivalence check) took 2 minutes 40 seconds and passed. It lets
an x of the RTL take any value, because the reference holds an x constant in the top
module, so it says less there. The tools' lines for this record are in
``tools/log_excerpts.rst``.

An early sign-off run with ``signoff/rosebud.toml`` on the placed DEF of the RTL (102,542
cells with taps) passed ``lock``, ``placement`` (taps), ``constrained``, ``exceptions``
and ``sdc`` in 6.5 minutes. It notes that ``rst_n`` and ``reg_rst_n`` are timed by their
``set_max_delay`` alone, with no port budget.
