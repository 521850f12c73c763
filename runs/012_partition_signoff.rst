.. ----------------------------------------------------------------------------
.. 012_partition_signoff.rst : sign-off of the final partitions
.. ----------------------------------------------------------------------------

================================================
Run 012: sign-off of the final partitions
================================================

The partitions of run 011, with the shorter root delay, supply pins on M6 and
``qm_out`` in bit order, were judged by whole sign-off runs with
``--record``, one after the other, with the testbench and coverage
exclusions of commit 8183af9. Both passed.

1. Verdicts
===========

::

    PASS  slack        36 of 36 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1017 s
    SIGNOFF PASS fst_su: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    PASS  gatesim      24 of 24 items passed, 408 s
    SIGNOFF PASS fst_stu: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check had nothing to compare, since these runs wrote the figures
to ``runs/signoff.csv``.

2. Figures
==========

The main figures of the two runs are given below, at SS for setup and at FF
for hold.

==============================  ============  ============  ==================
Figure                          fst_su        fst_stu       Limit
==============================  ============  ============  ==================
Setup slack (ps)                +43.4         +42.2         0
Hold slack (ps)                 +8.6          +9.9          0
Mean register latency (ps)      198           214
Clock skew (ps)                 14.3          10.7
Port register skew (ps)         6.5           6.5           30
IR drop                         0.28%         0.33%         1.0%
Power (mW)                      15.7          27.0
Macro power (mW)                12.0          24.0          1.5 a macro
Placed cells                    21,414        11,873
Router markers                  0             0             0
==============================  ============  ============  ==================

The macros' power is exactly 1.5 mW each, as review finding R5 asks. The DRC
deck ran on 36 of the die's windows, and the markers of rules that stock
blocks also break (20,106 in the SU) are not judged by the command. Paths
through the macros rest on their typical-only view with a 10% derate, so
those slacks are estimates.
