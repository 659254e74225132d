Mended RTL: all three layouts again
===================================

Runs 29 to 31 lay out the RTL that mends the five faults found at the ports (PF-01 to PF-05
in ``doc/design_review.rst``) for the first revision, the shrunk revision and the 1,000 MHz
grade, and sign each off whole. The layouts come from the unchanged flow and floorplan
scripts; the shrunk revision is again the ECO of ``eco/shrink.tcl`` on the first revision's
routed database, and the grade is laid out afresh with its hold ECO (``eco/hold.tcl``).

The change
----------

The RTL change touches seven files (``rtl/`` at commit 1125c02 against 1f619da) and adds 28
flip-flops, all in ``rosebud_flush_epoch``: a waiting flag and a waiting ROB id for each
thread, the registered empty flag of each thread's four epochs, and a flag for each thread
that the last cycle's parks kept the old epoch.

- ``disp_ready``, ``iss_valid`` and ``reg_ack`` are gated by the synchronized reset, because
  their flops clear one edge after the reset takes effect.
- ``rosebud_flush_epoch`` lets a flush that would advance onto a full next epoch wait. A
  waiting ROB id covers every parked word of the thread, and the epoch advances once the
  next epoch is empty. In a cycle in which the epoch advances onto a full next-but-one
  epoch, parks keep the old epoch and the next flush joins, so a waiting flush never covers
  a uop that moved in its own cycle.
- ``rosebud_shadow`` matches write-back tags only for a pass with ``dst_valid``.
- ``rosebud_watchdog`` gates only the counts with the enable.
- ``WD_STATUS`` bit 16 stays set until the trip count has counted.

The first version of the last mend counted the trip on the combinational end of the trip,
in the same cycle as the state. On a trial layout its path into the trip counter's clock
gate missed by 56 ps after the tree (``u_regs.u_trip_gate.u_icg/ENA``, 190 endpoints), so
that layout was stopped, and bit 16 was held one cycle longer instead, which keeps the count
registered. With that, trial layouts of the first revision and the grade (built in a
worktree with seven and six threads) passed ``signoff run --only slack,electrical`` at
+45.1 and +30.8 ps of setup and +7.2 ps of hold.

Layout and sign-off
-------------------

Run 29 to 31 are one ``make signoff SIGNOFF_CONFIGS="rosebud rosebud_shrink rosebud_1000"``
(``--record``) at commit 1125c02 with an empty build folder. It rebuilt the three layouts
in five minutes on eight threads (04:46 to 04:51), ran the three whole sign-offs one after
the other on twelve cores with eight jobs, and the project's own checks beside the first on
three more.

All three gave ``SIGNOFF PASS``. The first revision's run took 61 minutes, the shrunk one's
59 and the grade's 94, each with its timing audit the longest check:

.. code-block:: text

   SIGNOFF PASS rosebud: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rosebud_shrink: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rosebud_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the 16 figures of each to ``runs/signoff.csv`` and compared none. The
shrink ECO routed 28 nets again and moved no cell, and the frozen check found no change of
ports, netlist, clock tree, logic or pin order against run 29. The grade's hold ECO buffered
six dispatch inputs (the least hold before it was +2.1 ps on ``d0_uop[0][36]``).

The own checks passed on all three layouts except ``xcheck`` and ``grade-xcheck``. Their bad
case removes the reset of ``disp_ready``'s flop by a text edit, and that flop is now
``ready_registered``, so the bad case stopped on its own guard before anything ran. Commit
3bfd12c points the edit at the new flop, and both checks then passed on the same layouts
(no control output unknown after reset in the RTL, the synthesized and the placed netlist,
and the bad case rejected). ``tests/tb/broken_design.sh`` caught all seventeen broken
designs at commit 273d2be.

=================================  ==========  ==========  ==========  ==================
Figure (sign-off)                  Run 29      Run 30      Run 31      Before (runs 20,
                                   first       shrunk      grade       22, 27)
=================================  ==========  ==========  ==========  ==================
Setup slack, func at SS            +45.1 ps    +45.1 ps    +30.8 ps    +46.4, +46.4,
                                                                       +35.1 ps
Hold slack, worst (FF)             +7.2 ps     +7.2 ps     +7.2 ps     +7.8, +7.1, +4.8 ps
Setup slack, shift at SS           +5.47 ns    +5.47 ns    +5.48 ns    +5.43, +5.43,
                                                                       +5.49 ns
Clock latency at SS (mean, clk)    293.8 ps    293.8 ps    298.0 ps    309.5, 309.5,
                                                                       303.2 ps
Port-register skew                 11.1 ps     11.1 ps     17.6 ps     12.4, 12.4, 6.9 ps
Static drop, VDD (estimate)        2.33%       2.33%       2.41%       2.34, 2.34, 2.41%
Power at TT (estimate)             201.9 mW    201.9 mW    213.7 mW    201.3, 201.3,
                                                                       211.9 mW
Utilization                        44.52%      48.44%      48.77%      43.93, 47.80,
                                                                       47.88%
SLVT share                         18.69%      18.69%      22.59%      13.1, 13.1, 19.6%
Cells synthesized, placed          100,754,    100,754,    100,156,    101,042, 101,042,
                                   123,461     123,461     124,649     100,108 synthesized
Mutants killed, all and control    28/30,      28/30,      28/30,      28/30, 17/20
                                   17/20       17/20       16/20       (16/20 grade)
=================================  ==========  ==========  ==========  ==================

Power and drop rest on the register-file macros' typical-only models and are estimates.
The grade's port skew rose from 6.9 to 17.6 ps of its 50 ps limit, with
``u_release.fill_q_valid`` the register furthest from the mean. The surviving mutants are
those of the earlier runs (12, 24, 90, 102, 108, and 95 at 1.000 ns).

Not checked: no release run (``--release`` from a fresh clone) of these layouts was made.
