.. ----------------------------------------------------------------------------
.. 020_east_signoff.rst : east revision signed off and recorded
.. ----------------------------------------------------------------------------

=====================================================
Run 020: east revision signed off and recorded
=====================================================

The east revision's levels had been judged only in part: ``fst_stu_east``
by a whole run, ``fst_top_east`` by ``--only timing``. A release run
compares every level with ``runs/signoff.csv`` and cannot write it, so the
east top's figures had to be recorded by a whole run of their own first.

Every level of both revisions was built by ``make signoff-build
NUM_THREADS=8`` on an empty ``build/`` at commit 4bbc8c7, from 06:09 to
06:31 UTC on 2026-12-21 (22 minutes, beside CI and two DRC draws). The
layout scripts are the same as at 1bbea2a, which the release run 021
builds. Sign-off then ran on that build, one configuration at a time.

1. Runs and verdicts
====================

The runs are given below in the order in which they were made.

=========================================  ============  =====================================
Run                                        Time (UTC)    Verdict
=========================================  ============  =====================================
``fst_top_east`` whole, ``--record``       06:31-07:09   FAIL: power, ir and levels (1)
``fst_stu_east`` whole                     07:09-07:17   PASS, 30 passed, ``record`` passed
``fst_top_east`` power, ir, levels,        07:17-07:21   FAIL: levels (2)
``--record``
``fst_su`` whole                           07:21-07:34   PASS, 29 passed
``fst_top_east`` power, ir, levels,        07:34-07:40   PARTIAL, all three pass
``--record``
=========================================  ============  =====================================

At (1), the top reads its STU's power and drop from the STU's own sign-off
report, and ``build/signoff/fst_stu_east/report.json`` did not exist yet::

    ERROR power        0 of 1 items passed, 469 s
            error run: macro.report: there is no file build/signoff/fst_stu_east/report.json

The other 28 checks passed, among them ``frozen`` (0 pin and 0 pin order
changes beside the 16 excepted ``qm_report`` pins), ``drc`` (0 markers
judged on 131 of 651 windows) and ``lvs``.

At (2), ``levels`` wants a run of the SU's own on the GDS that the top places::

    FAIL  levels       1 of 2 items passed, 0 s
            fail fst_su: no run of its own has judged this GDS; see 'signoff help levels'

Without the SU's report the top's power came to 31.1 mW, the STU's and the
top's own. With it, 94.2 mW, which is what ``make signoff`` gives, since it
judges ``fst_su`` and ``fst_stu_east`` before ``fst_top_east``. The 31.1 mW
row was written over by the last run, so ``runs/signoff.csv`` holds the
east top's whole-run figures and 94.2287 mW (commit 1bbea2a).

2. Figures
==========

The table gives the east levels' figures against the base's of run 019,
at SS for setup and FF for hold.

==============================  ============  ============  ============  ============
Figure                          ``fst_stu``   ``_east``     ``fst_top``   ``_east``
==============================  ============  ============  ============  ============
Setup slack, func, SS (ps)      +62.4         +62.8         +108.6        +68.1
Hold slack, func, FF (ps)       +8.8          +10.1         +7.8          +2.6
Port register skew (ps)         4.9           6.7           32.5          39.5
Cells, placed                   11,855        11,781        22,185        22,695
Utilization (sign-off)          51.4%         55.9%         n/a           n/a
Die area (um2)                  12,121        11,137        62,766        61,781
IR drop                         0.32%         0.81%         0.37%         0.34%
Power (mW)                      27.0          27.1          94.2          94.2
Wire length (um)                144,553       147,547       310,830       309,495
==============================  ============  ============  ============  ============

Both east outlines meet their goals (die 61,781 um2 against 61,782, STU
11,137 um2), and both keep the locked limits.

3. Weak points
==============

- The east top meets hold at FF by 2.6 ps, against 7.8 ps in the base.
  The flow's routed repair, with its 20 ps margin, read +8.2 ps on its own
  extraction, and sign-off chooses the port reference register at FF alone.
  The margin is not raised for the release, since a change to the east
  scripts would need this record again.
- The east top's port register skew is 39.5 ps, over the plan's 30 ps aim,
  which sign-off passes. The tree is rebuilt on the re-placed top.
- The east STU's drop is 0.81%, against 0.32% in the base, inside its 1.0%
  share. Its cause was not traced.
