.. ----------------------------------------------------------------------------
.. 009_stu_signoff.rst : first whole sign-off of the statistics unit
.. ----------------------------------------------------------------------------

=====================================================
Run 009: first whole sign-off of the statistics unit
=====================================================

The routed STU of run 007 was judged by a whole sign-off run (13 minutes),
which also wrote its figures to ``runs/signoff.csv``.

1. Result
=========

Every check on the layout, its timing and its logic passed, and so did the
top-level testbench, which tests the STU where it stands (``fst_tb.dut.u_stu``).
Two checks of the testbench's reach failed:

::

    FAIL  gatesim      0 of 22 items passed, 479 s
          fail synth/test=workload,seed=1: ... MISMATCH cycle 15: apb_pready high while the bridge is in reset
    FAIL  mutants      1 of 2 items passed, 618 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
    SIGNOFF FAIL fst_stu (not signed off): 25 passed; failed: mutants, gatesim

The gate-level runs fail in cycle 15 on the APB bridge in the top, on the
synthesized and the final netlist alike, as in the SU's run 008. Seven
mutants survive, four of them in the SECDED decoder's multiple-error logic and
the write word of lane 0, and three in the reset-value register window.

The main figures are given below.

==============================  ================  =================================
Figure                          Value             Limit or note
==============================  ================  =================================
Setup slack, SS (ps)            +41.1             0, the flow read +34.9
Hold slack, FF (ps)             +9.4              0, the flow read +9.1
Hold slack, SS and TT (ps)      +27.0, +16.5
Mean register latency, SS       222 ps            the SU's is 214 ps
Clock skew (ps)                 9.6
Port register skew (ps)         4.2               30
Clock slew at TT (ps)           24.0              60
Router and DRC markers          0                 13,335 markers of stock rules
                                                  not judged
IR drop                         0.32%             1.0%
Power (mW)                      27.3              24.0 of it in the macros
Cells placed, synthesized       11,591, 8,666
==============================  ================  =================================

2. Not checked
==============

Paths through the macros rest on their typical-only view, derated by 10%,
so their slacks are estimates. The equivalence of the final netlist with the
RTL rests on random cycles for 308 of 8,366 compare points (macro write data
of lane 1, bank 3), and scan is compared with ``scan_en`` at 0 only.
