Runs
====

Each row is one run of the layout flow (``mk/flow.mk``) on the RTL of its day. Timing is at
the slow corner, with ideal clocks before the clock tree and propagated ones from run 7 on.
A routed run gives sign-off's figures where sign-off ran, else the flow's own on extracted
wires; hold is the worst of all corners. Overflow is that of the global placer up to run 7
(a share of the bins) and that of the global router from run 8 on (tracks over the capacity
left after the reserve for detailed routing). The DRC count is that of the router's checker.
Area is the placed area of cells, taps and macros, with the core's utilization. The records
beside this file give the cause and fix of each run that decided something.

====  ==================================  =====================  ========  ========  =========  ========  =====  ==================  ===================================
Run   Design                              Stage reached          WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)          Record
====  ==================================  =====================  ========  ========  =========  ========  =====  ==================  ===================================
1     full RTL, N = 16                    synthesis              \-        \-        \-         \-        \-     15,786              ``01_first_synthesis.rst``
2     full RTL, N = 12 and N = 20         synthesis              \-        \-        \-         \-        \-     14,790 and 17,083   ``01_first_synthesis.rst``
3     temporary netlist, 216 x 144 die    global placement       \-        \-        \-         0.100     \-     11,629 (39%)        ``02_floorplan_bringup.rst``
4     full RTL, N = 16                    detailed placement     -336.5    -96.6     -1.2       0.099     \-     18,004 (43%)        ``03_first_placement.rst``
                                          (stopped at first on
                                          the east strip)
5     full RTL, N = 12                    setup repair           -32.9     -0.95     +2.4       0.099     \-     16,610 (40%)        ``03_first_placement.rst``
6     later RTL, N = 16                   setup repair, CI flow  -214.7    -119.6    +3.1       0.099     \-     17,623 (42%)        ``03_first_placement.rst``
                                          with equivalence
7     later RTL, N = 16                   clock tree and repair  -254.4    -252.9    +1.25      0.099     \-     18,171 (43%)        ``04_clock_tree_trial.rst``
8     RTL during retiming, N = 12         GDS, sign-off of       -62.2     -19.0     -0.08      165       0      19,549 (47%)        ``05_first_route.rst``
                                          slack and electrical
9     next RTL copy, N = 12               global route (stopped  +24.8     0         +10.1      27        \-     19,255 (46%)        ``05_first_route.rst``
                                          on overflow)
10    RTL copy of 00:56, N = 12           GDS, whole sign-off    +52.8     0         +4.4       26        0      19,046 (45%)        ``06_first_signoff.rst``
11    RTL copy of 01:56, N = 12,          GDS, whole sign-off    +49.3     0         +8.9       0         0      19,182 (46%)        ``07_specification_grid.rst``
      specification's grid
12    RTL of 03:44, area recovery at      GDS (flow's timing)    +26.7     0         +10.7      0         0      19,235 (46%)        ``08_area_recovery.rst``
      global route
13    RTL of 03:44 (DR-17 fix), flow      GDS, whole sign-off    +73.9     0         +7.6       0         0      19,276 (46%)        ``09_committed_rtl.rst``
      of run 11
14    as run 13, port buffers kept        GDS (flow's timing)    +34.4     0         +6.4       0         0      19,297 (46%)        ``09_committed_rtl.rst``
      from repair
15    as run 14, on a new machine         slack and electrical   +46.5     0         +4.4       0         0      19,297 (46%)        ``10_outline_for_44.rst``
                                          sign-off
16    RTL of DR-18 and DR-19 to DR-24     setup repair           +35.3     0         +1.6       \-        \-     19,780 (47%)        ``10_outline_for_44.rst``
      fixes, old core
17    frozen RTL (b6cefce), 270 x 180     GDS, whole sign-off    +46.4     0         +7.8       0         0      20,504 (44%)        ``10_outline_for_44.rst``
      um outline
18    run 17's layout, east edge 21.6     GDS, whole sign-off    +46.4     0         +7.1       0         0      20,476 (48%)        ``18_shrink_eco.rst``
      um west by an ECO                   (all but record pass)
19    release run: both revisions from    GDS, whole sign-off    +46.4     0         +7.8       0         0      20,504 (44%)        ``19_release_run.rst``
      a fresh clone, equal to runs 17     of the first under
      and 18                              --release, rtl failed
20    release run of the first            GDS, whole sign-off    +46.4     0         +7.8       0         0      20,504 (44%)        ``20_release_first_revision.rst``
      revision from a fresh clone,        of the first under
      equal to run 19                     --release, passed
21    shrunk revision, run 20's           GDS, whole sign-off    +46.4     0         +7.1       0         0      20,476 (48%)        ``21_shrink_whole_run.rst``
      rebuild, with --record              (all but record pass)
22    release run of the shrunk           GDS, whole sign-off    +46.4     0         +7.1       0         0      20,476 (48%)        ``22_release_shrunk_revision.rst``
      revision from a fresh clone,        of the shrunk under
      equal to runs 19 to 21              --release, passed
23    run 22's shrunk layout against      slack sign-off at      -20.6     -0.05     +7.1       0         0      20,476 (48%)        ``23_gap_at_1000.rst``
      the 1,000 MHz grade's limits        1,000 MHz
24    1,000 MHz grade, frozen RTL         global route (stopped  +19.5     0         +10.0      1         \-     20,576 (48%)        ``24_grade_layout.rst``
      resynthesized, shrunk outline       on overflow)
25    grade with 9.72 um payload          GDS, slack and         +35.1     0         -1.6       0         0      20,511 (48%)        ``24_grade_layout.rst``
      channels                            electrical sign-off
26    as run 25, hold ECO after the       GDS, slack and         +35.1     0         +4.8       0         0      20,511 (48%)        ``24_grade_layout.rst``
      fill cells                          electrical sign-off
27    run 26's layout, commit c5a7bba,    GDS, whole sign-off    +35.1     0         +4.8       0         0      20,511 (48%)        ``27_grade_whole_run.rst``
      with --record                       of the grade, passed
28    release run of the grade from a     GDS, whole sign-off    +35.1     0         +4.8       0         0      20,511 (48%)        ``28_release_grade.rst``
      fresh clone of 75c48ad, equal to    of the grade under
      runs 26 and 27                      --release, passed
29    RTL of PF-01 to PF-05 mended        GDS, whole sign-off    +45.1     0         +7.2       0         0      20,758 (45%)        ``29_mended_rtl.rst``
      (1125c02), first revision           of the first, passed
30    run 29's layout, east edge 21.6     GDS, whole sign-off    +45.1     0         +7.2       0         0      20,748 (48%)        ``29_mended_rtl.rst``
      um west by the ECO                  of the shrunk, passed
31    1,000 MHz grade of the same RTL,    GDS, whole sign-off    +30.8     0         +7.2       0         0      20,891 (49%)        ``29_mended_rtl.rst``
      with its hold ECO                   of the grade, passed
32    RTL of PF-06 mended (93d1748),      GDS, slack and         +49.2     0         -5.8       \-        \-     \-                  ``32_early_decision_park.rst``
      first revision, no hold ECO         electrical, failed
                                          hold
33    the same with the hold ECO          GDS, whole sign-off    +49.2     0         +4.8       0         0      20,668 (44%)        ``32_early_decision_park.rst``
      (bd9cd67)                           of the first, passed
34    run 33's layout, east edge 21.6     GDS, whole sign-off    \-        \-        \-         0         0      20,659 (48%)        ``32_early_decision_park.rst``
      um west by the ECO                  of the shrunk, no
                                          verdict (stopped)
35    1,000 MHz grade of the same RTL,    GDS, whole sign-off    +26.5     0         +7.5       0         0      20,866 (49%)        ``32_early_decision_park.rst``
      with its hold ECO                   of the grade, passed
36    RTL of PF-07 mended (16002a3),      GDS, whole sign-off    +38.8     0         +4.4       0         0      \-                  ``36_l2park_late_claim.rst``
      first revision                      stopped by the
                                          machine's shutdown
37    run 36's layout, east edge 21.6 um  GDS, no sign-off       \-        \-        \-         \-        \-     \-                  ``36_l2park_late_claim.rst``
      west by the ECO
38    1,000 MHz grade of the same RTL,    global route,          \-        \-        \-         1         \-     \-                  ``36_l2park_late_claim.rst``
      Release 1.3's settings              rejected by the
                                          gate's stale marker
39    grade, ring at 40% density          global route,          \-        \-        \-         2         \-     \-                  ``36_l2park_late_claim.rst``
      (reverted)                          rejected
40    grade, no reserve near the keep-    global route,          \-        \-        \-         26        \-     \-                  ``36_l2park_late_claim.rst``
      out (reverted)                      rejected
41    grade, no cells beside the keep-    global route,          \-        \-        \-         3         \-     \-                  ``36_l2park_late_claim.rst``
      out (reverted)                      rejected
42    grade, ring 6 um wide (reverted)    global route,          \-        \-        \-         2         \-     \-                  ``36_l2park_late_claim.rst``
                                          rejected
43    grade, run 42, less M4 held back    global route,          \-        \-        \-         1         \-     \-                  ``36_l2park_late_claim.rst``
      (reverted)                          rejected
44    grade, run 42, density 0.55         global route,          \-        \-        \-         1         \-     \-                  ``36_l2park_late_claim.rst``
      (reverted)                          rejected
45    grade, run 44, 100 rounds           global route,          \-        \-        \-         1         \-     \-                  ``36_l2park_late_claim.rst``
      (reverted)                          rejected
46    run 38 with the gate reading the    GDS and own checks,    \-        \-        \-         0         0      \-                  ``36_l2park_late_claim.rst``
      stage's log                         insertion check
                                          failed
47    run 46 with a buffer ahead of the   stopped by the         \-        \-        \-         \-        \-     \-                  ``36_l2park_late_claim.rst``
      tree's root                         machine's shutdown
48    run 36 again from an empty build    GDS, whole sign-off    +55.7     0         +5.8       0         0      20,600 (44%)        ``36_l2park_late_claim.rst``
      folder (4874578)                    of the first, passed
49    run 48's layout, east edge 21.6 um  GDS, whole sign-off    +55.7     0         +5.8       0         0      20,591 (48%)        ``36_l2park_late_claim.rst``
      west by the ECO                     of the shrunk, passed
50    run 47 again from an empty build    GDS, whole sign-off    +23.0     0         +5.5       0         0      20,832 (49%)        ``36_l2park_late_claim.rst``
      folder (4874578)                    of the grade, passed
====  ==================================  =====================  ========  ========  =========  ========  =====  ==================  ===================================

Run 3 used a temporary netlist with the block's ports and macros before the RTL existed;
it is kept in ``build/`` only. Run 5 before setup repair read -151.0 ps and -40.4 ns.
