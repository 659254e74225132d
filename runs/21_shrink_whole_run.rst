Whole sign-off of the shrunk revision with its record
=====================================================

Run 21 is the whole sign-off of the shrunk revision with ``--record``: ``signoff run
signoff/rosebud_shrink.toml --record -j 8`` in the clone and build of run 20 (commit
7b69bc4), on the layout that run 20 rebuilt from an empty folder, byte for byte run 18's.
It ran alone on the machine, on fifteen cores with eight jobs, from 04:06:45 to 06:54, after
the first revision's release run had ended and after the attempts beside it that
``20_release_first_revision.rst`` records. Its timing audit ran from 04:38 to 06:54.

Verdict
-------

Every check that judges the design, the bench and the layout passed, the four goals among
them (the 248.4 x 180.0 um die at 44,712 um2). The record check failed, and with it the
verdict:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4020 s
   PASS  mutants      2 of 2 items passed, 4057 s
   PASS  constrained  19 of 19 items passed, 10062 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rosebud_shrink:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rosebud_shrink (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The row ``rosebud_shrink:record`` of ``signoff/pending``, which said that the audit's figures
were missing, was still in the committed checkout. The run wrote those figures, so nothing
failed under the row, and a row under which nothing fails is itself a failure. The row should
have left ``signoff/pending`` before the run, as ``rosebud:rtl`` did before run 20. The
verdict stands: the shrunk revision is not signed off by this run.

The run wrote the four missing figures to ``runs/signoff.csv`` (``timed_endpoints`` 58,174,
``exceptions`` 18, ``excepted_endpoints`` 2,520, ``max_delays_ns`` 15.067) and left the
other twelve rows of the configuration as they were, since it measured the same values. The
row ``rosebud_shrink:record`` has left ``signoff/pending``, which is now empty.

=============================  ==================  ==================
Figure                         Run 18              Run 21
=============================  ==================  ==================
Setup slack, func at SS        +46.4 ps            +46.4 ps
Hold slack, worst (FF)         +7.1 ps             +7.1 ps
Port-register skew at SS       12.4 ps             12.4 ps
Clock latency at SS            309.5 ps            309.5 ps
Static drop, VDD (estimate)    2.34%               2.34%
Power at TT (estimate)         201.27 mW           201.27 mW
Utilization                    47.80%              47.80%
Mutants, all and control       \-                  28/30, 17/20
Lines and branches             \-                  100%, 99.65%
Timed endpoints, exceptions    \-                  58,174, 18
Nets rerouted by the ECO       30                  30
Checks passed                  28, record failed   30, record failed
=============================  ==================  ==================

Run 18 ran on the bench of its day, and its mutant, coverage and audit figures are not
carried here. Power and drop rest on the register-file macros' typical-only
models and are estimates.

Not checked: a whole run of the shrunk revision with an empty ``signoff/pending``, and the
release bars (``--release``) on it, which now find every figure recorded.
