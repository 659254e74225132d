First placements of the RTL
===========================

The RTL was placed on the 256.5 x 171.0 um die (``flow/README.rst``) at N = 16, as the
RTL stands, and at N = 12 from a copy with only ``QUEUE_ENTRIES`` changed. The RTL
changed between these runs, so the two sizes come from different versions of it. Timing
is at the slow corner with ideal clocks, scan flops, clock gates, 5% derates (10% on the
SRAMs) and 30 ps of setup uncertainty. The target at this stage is a worst setup slack no
worse than -55 ps.

Results
-------

==========================  =========  =========  =========  =======  ===========  =======
Run                         WNS (ps)   TNS (ns)   Hold (ps)  Util.    SLVT share   Cells
==========================  =========  =========  =========  =======  ===========  =======
N = 16, legal placement     -336.5     -96.6      -1.2       43%      11.8%        99,186
N = 12, legal placement     -151.0     -40.4      -1.6       40%      13.2%        91,881
N = 12, after setup repair  -32.9      -0.95      +2.4       40%      16.5%        91,016
N = 16 (later RTL), after   -214.7     -119.6     +3.1       42%      15.2%        97,020
setup repair
==========================  =========  =========  =========  =======  ===========  =======

Setup repair is ORFS's ``3_6_place_repair_timing`` step (``make place``). The global
placer ended every run at an overflow of 0.099. The placer's estimate of routing demand
(RUDY) on the last run peaks at 90% of the capacity, with no bin above 100% and 191 of
135,000 bins above 80%, mostly in the north middle between the dispatch logic and the
ready table.

Limiting paths
--------------

After repair at N = 12 only 24 ends fail, and every one starts at the read data of a
replay-queue SRAM:

================================================  ===============================  ========
From                                              To                               Worst
================================================  ===============================  ========
replay-queue SRAM ``rdata_out``                   dispatch ``disp_ready``          -32.9
replay-queue SRAM ``rdata_out``                   other replay queues (released)   -32.8
replay-queue SRAM ``rdata_out``                   flush epochs (``parked``)        -21.6
replay-queue SRAM ``rdata_out``                   issue muxes (``r_claim_info``)   -19.4
================================================  ===============================  ========

At N = 16 on the later RTL 288 ends fail:

================================================  ===============================  ========  =====
From                                              To                               Worst     Ends
================================================  ===============================  ========  =====
replay-queue SRAM ``rdata_out``                   dispatch ``disp_ready``          -214.7    1
replay-queue SRAM ``rdata_out``                   flush epochs                     -129.8    6
flush register ``u_flush_epoch.flush``            replay queues (released)         -126.6    25
flush register ``u_flush_epoch.flush``            issue muxes                      -125.3    20
replay-queue SRAM ``rdata_out``                   replay queues                    -114.5    9
flush register ``u_flush_epoch.flush``            issue queues                     -88.0     131
flush register ``u_flush_epoch.flush``            shadows, ready table, slots      -75.0     80
================================================  ===============================  ========  =====

The worst path leaves ``g_replay_thread[0].g_replay_port[0].u_replay.u_ram.u_ram_lo``
at 240 ps (the SRAM's clock to output with its 10% derate), passes 28 gates of the top
module, the release logic and a sum of the dispatch credit (``MAJx2``, ``XOR2x2``), and
reaches ``u_dispatch.disp_ready[3]`` 281 um away at the north edge. Of its 1,226 ps,
647 ps are logic, 157 ps buffers and 183 ps wires (the path is in
``tools/log_excerpts.rst``).

The flush paths start at the registered flush, compare its ROB id with every stage in 33
to 35 gates (about 830 ps of logic) and end at the claim, release and queue registers,
which lie within 40 to 80 um of it.

Cause and what follows
----------------------

Both groups are logic depth in the RTL, not placement. The replay queues read their
SRAMs and use the word in the same cycle for the release, the flush epochs and the
dispatch credit, although the plan holds each queue's head word in a flip-flop entry.
The SRAM row sits on the south edge and ``disp_ready`` on the north edge, so about
340 ps of that path is wire and buffers that no placement can remove. We ask the RTL to
register the head word (or the read data) before any of this logic, and to split the
flush compare from the claim and release decisions by a stage. Until then the target
of -55 ps is met only at N = 12 with the earlier RTL.

Not checked: hold with a real clock tree, and routing. The runs stop before the clock
tree, and the congestion figure is the placer's estimate, not a global route.
