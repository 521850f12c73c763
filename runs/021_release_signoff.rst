.. ----------------------------------------------------------------------------
.. 021_release_signoff.rst : make signoff of both revisions with the release bars
.. ----------------------------------------------------------------------------

=====================================================
Run 021: both revisions with the release bars
=====================================================

Commit 1bbea2a was cloned into an empty folder beside the project, with
``build/`` a link to an empty cache folder, and built and judged by one
command with an empty ``HOME``::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release

It rebuilt both revisions from synthesis to GDS and hand-off views, the
east revision as its ECO on the base's databases, ran one whole sign-off at
a time with the release bars on ``fst_su``, ``fst_stu``, ``fst_top``,
``fst_stu_east`` and ``fst_top_east``, and then every project check on
both revisions. It started at 07:40:02 and ended at 09:45:45 UTC on
2026-12-21 (2 hours 6 minutes). Every level gives SIGNOFF PASS with the
release bars, and every project check of the base passes. One project check
of the east revision fails, flat hold at FF, so ``make signoff`` ended with
an error, the east revision is not signed off and the commit is not a
release.

1. Verdicts
===========

The times are those of each stage's end, in UTC.

=================  ========  ==================================================
Stage              End       Verdict
=================  ========  ==================================================
Build, both        07:59     layouts, GDS, views and hand-off folders
``fst_su``         08:12     SIGNOFF PASS, 29 passed
``fst_stu``        08:18     SIGNOFF PASS, 29 passed
``fst_top``        08:59     SIGNOFF PASS, 31 passed
``fst_stu_east``   09:06     SIGNOFF PASS, 30 passed
``fst_top_east``   09:42     SIGNOFF PASS, 32 passed
``checks-all``     09:44     PASS, every check
``checks-east``    09:45     FAIL, flat hold at FF in both modes
=================  ========  ==================================================

::

    SIGNOFF PASS fst_su: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fst_stu_east: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_east: 32 passed; not applicable: antenna, faults

``lock`` passed at every level, since the clone stood beside the locked
limits. ``record`` passed at every level (20 figures of each top within 2%
of ``runs/signoff.csv``), ``goals`` passed every outline goal, and
``frozen`` passed the east levels against the base. Every routed DEF of the
base is byte for byte the one of run 020's build, and the base's figures
are those of run 019.

2. Figures
==========

The main figures of every level are given below, at SS for setup and FF
for hold, from sign-off's own extraction.

============================  ===========  ===========  ===========  ===========  ===========
Figure                        ``fst_su``   ``fst_stu``  ``fst_top``  East STU     East top
============================  ===========  ===========  ===========  ===========  ===========
Setup slack, func, SS (ps)    +35.5        +62.4        +108.6       +62.8        +68.1
Setup slack, func, TT (ps)    +211.2       +222.9       +219.9       +205.6       +215.4
Hold slack, func, FF (ps)     +8.4         +8.8         +7.8         +10.1        +2.6
Hold slack, func, SS (ps)     +18.3        +24.5        +17.3        +21.8        +37.4
Port register skew (ps)       7.2          4.9          32.5         6.7          39.5
Cells, placed                 21,686       11,855       22,185       11,781       22,695
Die area (um2)                9,891        12,121       62,766       11,137       61,781
Utilization (sign-off)        78.6%        51.4%        86.9%        55.9%        86.8%
IR drop                       0.53%        0.32%        0.37%        0.81%        0.34%
Power (mW)                    15.8         27.0         94.2         27.1         94.2
Wire length (um)              191,403      144,553      310,830      147,547      309,495
Mutants, all and control      100%, 90%    97%, 95%     93%, 95%     97%, 95%     93%, 95%
Branch coverage               100%         100%         99.4%        100%         99.4%
============================  ===========  ===========  ===========  ===========  ===========

Sign-off's utilization of the SU and the top is measured otherwise than
the specification's, so the targets are judged by the project's floorplan
check below.

3. Project checks
=================

The checks ran on each revision's routed netlists and layouts. The base's
figures repeat run 019's.

==========================  ==========================================  ==========================================
Check                       ``base``                                    ``east``
==========================  ==========================================  ==========================================
Scan shift                  25 chains, 17,900 flops, longest 836: PASS  25 chains, 17,900 flops, longest 836: PASS
Four-state reset            RTL and routed netlists: PASS               routed netlists: PASS
SLVT share                  18.5%, 4.8%, 11.5%: PASS                    18.5%, 6.1%, 9.1%: PASS
IR sum, VDD and VSS         0.839%, 0.902%: PASS                        1.054%, 1.151%: PASS
Flat, func, SS              setup +35.5 ps, hold +17.3 ps: PASS         setup +29.6 ps, hold +16.7 ps: PASS
Flat, func, FF              hold +7.7 ps: PASS                          hold -22.9 ps, TNS -408.5 ps: FAIL
Flat, shift, SS and FF      hold +17.3 and +7.7 ps: PASS                hold +16.7 and -22.9 ps: FAIL at FF
Floorplan                   STU 51.4% (52%), SU 56.1%: PASS             STU 55.9% (56%), SU 56.1%: PASS
Revision match              n/a                                         PASS, 0 checks failed
==========================  ==========================================  ==========================================

The revision match found the 353 west, 275 north and 137 south pins
identical in name, direction, layer, location and shape, the 16 east pins in
the base's order at the base's heights, the four SUs at the base's places
and orientations, and the SU's LEF and GDS identical.

4. The east revision's flat hold miss
=====================================

The flat check times the whole hierarchy with the partitions' own netlists
and parasitics, so the port reference register is chosen among every
register of the block, and at FF it is clocked at 213.1 ps. Sign-off of
the top alone chooses it among the top's own registers
(``u_regs.g_table[4].g_kind[0].value_q[10]``, 238.5 ps). The worst paths are
SU 1's request inputs::

    Startpoint: req_su_index[11] (input port clocked by clk)
    Endpoint: g_request[1].index_q[2]$_DFF_P_
                          213.1  213.1   clock network delay (propagated)
                                 287.1   data arrival time
                          297.7  297.7   clock network delay (propagated)
                                 -22.9   slack (VIOLATED)

Eighteen of the 20 worst endpoints are ``g_request[1]`` registers (slack
-22.9 to -6.5 ps), and two are scan inputs into the register bank (-10.5
and -7.1 ps). In the east top, the clock of ``g_request[1]`` passes four
buffer levels after its gate, 79.5 ps at FF. The east top's hold repair
works against the top's own port reference, and the flat reference is
clocked 25.4 ps earlier than sign-off's, so these inputs meet hold by
+2.6 ps at sign-off and miss it flat. The base passes flat by +7.7 ps.

The miss stands in ``signoff/pending`` as ``east.flat.func.FF`` and
``east.flat.shift.FF``. The fix is a hold repair on the routed east top
against the flat reference, as a scripted ECO stage, with the east top's
figures recorded again and the release run made again.

5. Not checked
==============

- Sign-off's DRC ran on 131 of each top's 651 windows, 36 of the SU's 112
  and 36 of the STU's 155, as it draws them. Further draws of both tops
  are run 022.
- The partitions' power and drop rest on the macros' typical-only view and
  the assumed 1.5 mW a macro, so they are estimates.
- The tops' port register skews, 32.5 and 39.5 ps, are over the plan's 30 ps
  aim, which sign-off passes.
