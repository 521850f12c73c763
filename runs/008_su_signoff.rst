.. ----------------------------------------------------------------------------
.. 008_su_signoff.rst : first whole sign-off of the stateful unit
.. ----------------------------------------------------------------------------

===================================================
Run 008: first whole sign-off of the stateful unit
===================================================

The routed SU of run 007 was judged by two whole sign-off runs (16 and 18
minutes). The second one also wrote its figures to ``runs/signoff.csv``.

1. First run
============

Every check on the layout, its timing and its logic passed. The checks that
run the top-level testbench, which tests the SU where it stands in the top
(``fst_tb.dut.u_su0`` to ``u_su3``), failed with it, since it did not yet
pass on the RTL:

::

    FAIL  bench        8 of 14 items passed, 207 s
          fail run/test=reset_core,seed=1: BENCH FAIL: 2 mismatches in test reset_core
    ERROR mutants      0 of 1 items passed, 218 s
    ERROR coverage     1 of 2 items passed, 224 s
    FAIL  gatesim      0 of 22 items passed, 738 s
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for fst_su: run once with --record, and commit it
    SIGNOFF FAIL fst_su (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record

Before it, the configuration was mended in two places: it named the macro
model under ``rtl/``, where the model in ``tb/models/`` belongs, and it did
not list ``test_mode``, which the SU does not read, as an unread input.

2. Second run
=============

With the testbench passing on the RTL, only the gate-level runs failed:

::

    FAIL  gatesim      0 of 24 items passed, 884 s
          fail synth/test=workload,seed=1: fails from seed1, ones: BENCH FAIL: 1 mismatches in test
          workload, after: MISMATCH cycle 15: apb_pready high while the bridge is in reset (interface 9.3)
    PASS  mutants      2 of 2 items passed, 1102 s
    SIGNOFF FAIL fst_su (not signed off): 26 passed; failed: gatesim

Every gate-level run fails in cycle 15 on the APB bridge, which lies in the
top, on the synthesized and the final netlist alike, from random starts and
from all ones. The SU's own layout does not take part in it.

The main figures are given below.

==============================  ================  =================================
Figure                          Value             Limit or note
==============================  ================  =================================
Setup slack, SS (ps)            +37.1             0, the flow read +25.7
Hold slack, FF (ps)             +8.3              0, the flow read +8.8
Hold slack, SS and TT (ps)      +20.2, +14.2
Mean register latency, SS       214 ps            the STU's is 222 ps
Clock skew (ps)                 13.4
Port register skew (ps)         6.5               30
Clock slew at TT (ps)           40.2              60
Router and DRC markers          0                 20,425 markers of stock rules
                                                  not judged
IR drop                         0.29%             1.0%
Power (mW)                      15.7              12.0 of it in the macros
Cells placed, synthesized       21,374, 17,562
==============================  ================  =================================

3. Not checked
==============

Paths through the macros rest on their typical-only view, derated by 10%,
so their slacks are estimates. The equivalence of the final netlist with the
RTL rests on random cycles for 222 of 11,307 compare points (macro write data
of bank 3), and scan is compared with ``scan_en`` at 0 only.
