.. ----------------------------------------------------------------------------
.. 019_base_signoff.rst : make signoff of the base from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
Run 019: make signoff of the base, clean checkout
=====================================================

Commit d954175 was cloned into an empty folder with an empty ``build/`` and
built and judged by one command, ``make signoff NUM_THREADS=8``, with an
empty ``HOME``. At that commit ``make signoff`` covered the base revision
only: it rebuilt every level from synthesis to GDS and hand-off views, ran
one whole sign-off at a time for ``fst_su``, ``fst_stu`` and ``fst_top``,
and then every project check on the routed layouts. It started at
04:21:56 and ended at 05:44:15 UTC on 2026-12-21 (82 minutes: 9 minutes of
layout, 71 of sign-off and project checks). Every level gives SIGNOFF PASS
and every project check passes, so the base revision is signed off at
commit d954175.

1. Verdicts
===========

::

    SIGNOFF PASS fst_su: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's own folder,
because the locked limits are compared only where they can be found; the
same commit's limits pass ``lock`` in the project folder. ``record`` passed
at every level: the figures lie within 2% of ``runs/signoff.csv`` (the
top's as written in run 018), and ``goals`` passed the locked outline areas.

2. Figures
==========

The main figures of each level are given below, at SS for setup and FF for
hold, from sign-off's own extraction.

==============================  ============  ============  ============  ==========
Figure                          ``fst_su``    ``fst_stu``   ``fst_top``   Limit
==============================  ============  ============  ============  ==========
Setup slack, func, SS (ps)      +35.5         +62.4         +108.6        0
Setup slack, func, TT (ps)      +211.2        +222.9        +219.9        0
Hold slack, func, FF (ps)       +8.4          +8.8          +7.8          0
Hold slack, func, SS (ps)       +18.3         +24.5         +17.3         0
Port register skew (ps)         7.2           4.9           32.5
Clock latency (ps)              213           209           390
Cells, routed                   21,686        11,855        22,185
Cells, synthesized              17,568        8,672         7,602         48k/42k/18k
Utilization (project check)     56.1%         51.4%         n/a           56%, 52%
Die area (um2)                  9,891         12,121        62,766        as locked
IR drop                         0.53%         0.32%         0.37%         1.0, 1.0, 2.0%
Power (mW)                      15.8          27.0          94.2
Wire length (um)                191,403       144,553       310,830
DRC windows checked             36 of 112     n/a           131 of 651
==============================  ============  ============  ============  ==========

3. Project checks
=================

The checks ran on the routed netlists and layouts of this run.

::

    scan shift of fst_top
    25 chains, 17900 flops on chains, 17900 scan flops in the design, lengths 84 to 836, 964 shift edges
    PASS scan
    PASS reset                     (RTL, and the routed netlists)
    fst_su        9038    8631    4017   21686    18.5     32  PASS
    fst_stu       4210    7079     566   11855     4.8     32  PASS
    fst_top       5532   14105    2548   22185    11.5     32  PASS
    VDD       0.352    0.488    0.313   0.839    3.0  PASS
    VSS       0.371    0.531    0.317   0.902    3.0  PASS
    flat func  SS setup WNS      35.5 ps  TNS         0.0 ps  PASS
    flat func  FF hold  WNS       7.7 ps  TNS         0.0 ps  PASS
    flat shift FF hold  WNS       7.7 ps  TNS         0.0 ps  PASS
    PASS floorplan: 0 checks failed

The floorplan check covered utilization, keep-outs, pins, macro and
partition orientation, chains, routing layers and channel widths (widest
11.98 um against 12 um).

4. What was not checked
=======================

- Sign-off's DRC ran on 131 of the top's 651 windows and 36 of the SU's 112,
  as it draws them. Two further draws of the top are run 020.
- The partitions' power and drop rest on the macros' typical-only view and
  the assumed 1.5 mW a macro, so they are estimates.
- The port register skew of the top, 32.5 ps, is over the plan's 30 ps aim;
  sign-off passes it.
