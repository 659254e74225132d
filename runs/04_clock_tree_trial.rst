Clock tree trial
================

This run checked that the constraints are read again after the clock tree, as sign-off
reads them, before any work on the later stages. It built the tree on the legal
placement of run 6 at N = 16, before that placement's setup repair (the ``place`` target
now hands the repaired placement to the tree instead), and ran ``flow/post_cts.tcl``.

The port delays of the SDC written after the step carry a reference pin, the register
nearest the mean clock arrival, for example
``-reference_pin [get_pins {g_port[2].u_queue.src1_mask[2][8]$_DFF_P_/CLK}]`` for the
verdict inputs, and both clocks are propagated. The repair then ran with the slow and
fast corners and a hold margin of 10 ps.

======================  ============  =============================================
Figure                  After repair  Note
======================  ============  =============================================
Worst setup slack       -254.4 ps     the same replay-queue SRAM to ``disp_ready``
                                      path as in ``03_first_placement.rst``; it needs
                                      a period of 1,321 ps
Setup TNS               -252.9 ns
Worst hold slack        +1.25 ps      at the SI pins of queue entries
Hold buffers            1,907
Setup skew              162 ps        clk, between shadow flops and the clock gate
                                      of the next stage
Utilization             43%
======================  ============  =============================================

The closest hold ends are the scan inputs, which the flow's constraints time because they
leave ``scan_en`` free, so the shift paths get their hold buffers here. The report that the
tree step writes itself was taken before ``post_cts.tcl`` ran and still shows -529.7 ps,
so the figures above come from a separate timing run on the saved database.

Not checked: routing, extraction and the fast-corner hold of the shift mode on its own.
