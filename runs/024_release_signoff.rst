.. ----------------------------------------------------------------------------
.. 024_release_signoff.rst : release 1.0, both revisions signed off
.. ----------------------------------------------------------------------------

=====================================================
Run 024: release 1.0, both revisions signed off
=====================================================

Commit 855ad53 was cloned into an empty folder beside the project, with
``build/`` a link to an empty cache folder on a machine with no earlier
build, and built and judged by one command with an empty ``HOME``::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release

It rebuilt both revisions from synthesis to GDS and hand-off views, the
east revision as its ECO on the base's databases, signed off ``fst_su``,
``fst_stu``, ``fst_top``, ``fst_stu_east`` and ``fst_top_east`` one at a
time with the release bars, and ran every project check on both revisions.
It started at 11:32:42 and ended at 13:58:53 UTC on 2026-12-21 (2 hours
26 minutes), and exited with status 0. Every level gives SIGNOFF PASS with
the release bars and every project check passes on both revisions, so both
revisions are signed off and commit 855ad53 is release 1.0. The clone was
left unchanged by the run (``git status`` clean), since the generated feed
points came out equal to the committed ones.

1. Verdicts
===========

The times are those of each stage's end, in UTC. The two further DRC draws
of the east top (section 4) ran beside the sign-off stages at lower
priority, which made those stages slower than in run 021.

=================  ========  ==================================================
Stage              End       Verdict
=================  ========  ==================================================
Build, both        11:46     layouts, GDS, views and hand-off folders
``fst_su``         11:59     SIGNOFF PASS, 29 passed
``fst_stu``        12:07     SIGNOFF PASS, 29 passed
``fst_top``        12:53     SIGNOFF PASS, 31 passed
``fst_stu_east``   13:01     SIGNOFF PASS, 30 passed
``fst_top_east``   13:54     SIGNOFF PASS, 32 passed
``checks-all``     13:56     PASS, every check
``checks-east``    13:58     PASS, every check
=================  ========  ==================================================

::

    SIGNOFF PASS fst_su: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fst_stu_east: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_east: 32 passed; not applicable: antenna, faults

``lock`` passed at every level, since the clone stood beside the locked
limits. ``record`` passed at every level (20 figures of each top within 2%
of ``runs/signoff.csv``), ``goals`` passed every outline goal, ``frozen``
passed both east levels against the base, and ``rebuilt`` held both tops'
committed pin files to the built ones.

2. Figures
==========

The main figures of every level are given below, at SS for setup and FF
for hold, from sign-off's own extraction. Every figure of the base and of
the east STU equals run 021's, and every figure of the east top equals run
023's, so the layouts came out as before on a new machine.

============================  ===========  ===========  ===========  ===========  ===========
Figure                        ``fst_su``   ``fst_stu``  ``fst_top``  East STU     East top
============================  ===========  ===========  ===========  ===========  ===========
Setup slack, func, SS (ps)    +35.5        +62.4        +108.6       +62.8        +68.2
Setup slack, func, TT (ps)    +211.2       +222.9       +219.9       +205.6       +215.3
Hold slack, func, FF (ps)     +8.4         +8.8         +7.8         +10.1        +4.8
Hold slack, func, SS (ps)     +18.3        +24.5        +17.3        +21.8        +34.9
Hold slack, shift, FF (ps)    +8.4         +8.8         +7.8         +10.1        +4.8
Port register skew (ps)       7.2          4.9          32.5         6.7          39.5
Cells, placed                 21,686       11,855       22,185       11,781       22,707
Die area (um2)                9,891        12,121       62,766       11,137       61,781
Utilization (sign-off)        78.6%        51.4%        86.9%        55.9%        86.8%
IR drop                       0.53%        0.32%        0.37%        0.81%        0.34%
Power (mW)                    15.8         27.0         94.2         27.1         94.2
Wire length (um)              191,403      144,553      310,830      147,547      309,548
Mutants, all and control      100%, 90%    97%, 95%     93%, 95%     97%, 95%     93%, 95%
Branch coverage               100%         100%         99.4%        100%         99.4%
Router and judged DRC marks   0 and 0      0 and 0      0 and 0      0 and 0      0 and 0
============================  ===========  ===========  ===========  ===========  ===========

Sign-off's utilization of the SU and the top is measured otherwise than
the specification's, so the targets are judged by the project's floorplan
check below.

3. Project checks
=================

The checks ran on each revision's routed netlists and layouts.

==========================  ==========================================  ==========================================
Check                       ``base``                                    ``east``
==========================  ==========================================  ==========================================
Scan shift                  25 chains, 17,900 flops, longest 836: PASS  25 chains, 17,900 flops, longest 836: PASS
Four-state reset            RTL and routed netlists: PASS               routed netlists: PASS
SLVT share                  18.5%, 4.8%, 11.5%: PASS                    18.5%, 6.1%, 9.1%: PASS
IR sum, VDD and VSS         0.839%, 0.902%: PASS                        1.054%, 1.151%: PASS
Flat, func, SS              setup +35.5 ps, hold +17.3 ps: PASS         setup +29.5 ps, hold +18.4 ps: PASS
Flat, func, FF              hold +7.7 ps: PASS                          hold +2.2 ps: PASS
Flat, shift, SS and FF      hold +17.3 and +7.7 ps: PASS                hold +18.4 and +2.2 ps: PASS
Floorplan                   STU 51.4% (52%), SU 56.1%: PASS             STU 55.9% (56%), SU 56.1%: PASS
Revision match              n/a                                         PASS, 0 checks failed
==========================  ==========================================  ==========================================

The revision match found the 353 west, 275 north and 137 south pins
identical in name, direction, layer, location and shape, the 16 east pins
in the base's order at the base's heights, the four SUs at the base's places
and orientations, and the SU's LEF and GDS identical::

    PASS pins:east: 16 pins in the base's order south to north, y kept on every pin; east edge at x 209.920 um in the base, 206.626 um in the east
    PASS su:views: the SU's views are identical in both (LEF d85f30eec773, GDS e8e3122a98dd)
    PASS revision-match: 0 checks failed

4. DRC draws of the east top
============================

Sign-off's ``drc`` group judged 131 of each top's 651 windows in its
default draw, with no judged marker. The east top's group was also run
with seeds 2 and 3 on this run's layout, each with its own ``--out``, as
run 022 did for the base::

    signoff run signoff/fst_top_east.toml --only drc --seed 2 -j 3 --out DRC_SEED2

The two draws ran at lower priority beside the sign-off stages. Each
passed ``drc`` with its three items. Windows were told apart as in run 022,
by the shapes of each clip that the runs leave, so a window drawn twice
counts once. The table below gives each draw.

=====================  ==========  ===============  =============
Draw                   Windows     Judged markers   Time (UTC)
=====================  ==========  ===============  =============
default (this run)     131         0                13:01-13:54
seed 2                 131         0                11:46-14:55
seed 3                 131         0                11:46-15:04
all three, distinct    230 of 651  0
=====================  ==========  ===============  =============

::

    PASS  drc          3 of 3 items passed, 11875 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 137813 markers lie in 18 rules that stock blocks break too, and are not judged

The draws of the east top overlap as the base top's did, and 421 of its
651 windows were in none of them.

5. The east STU's drop
======================

The east STU drops 0.81% (5.7 mV on VSS), against 0.32% in the base.
Sign-off's voltage map places the worst drop of both rails next to the
east macro column along most of its height (x 24 to 28 um), where the
base drops 2.2 mV at most. The M5 straps keep the base's 5.4 um pitch from
the west edge, and the 3.294 um strip is no multiple of it. The last strap west of the east column's keep-out, at x 23.142 um,
leaves 3.7 um of logic fed over its M1 and M2 rails alone, against 1.6 um
in the base, where the strap at x 28.542 um stood outside the keep-out.
The drop stays inside the partition's 1.0% share and the sum inside 3%, so
the strap pitch was left as the base's.

6. The testbench after the release
==================================

Commit e0df2cf, after release 1.0, adds a case to the ``meter`` run: CAS at
k = 1 to 5 on words whose kept bits are all ones, with operands that carry
out of bit 63. It catches the top's mutant 21 (SU 3's ADD decode with op
bit 1 held at 0), which makes a CAS write an ADD's sum into kept bits and
which the release run's draw left as a survivor. The bench, coverage and
mutants then passed at ``fst_su``, ``fst_stu`` and ``fst_top``, and the
bench and the gate-level runs at all five levels on this run's netlists.

=========  ==========================  ==========================
Level      Mutants, all and control    With commit e0df2cf
=========  ==========================  ==========================
fst_top    28 and 19 of 30 and 20      29 and 19 of 30 and 20
fst_su     30 and 18                   30 and 18
fst_stu    29 and 19                   29 and 19
=========  ==========================  ==========================

7. Not checked
==============

- Sign-off's DRC ran on 131 of the base top's 651 windows in this run (222
  in three draws, run 022) and on 230 of the east top's in three draws, 36
  of the SU's 112 and 36 of each STU's 155, as it draws them.
- The markers that sign-off sets aside as rules that stock blocks break too
  (about 138,000 a draw on the east top) were not examined.
- The partitions' power and drop rest on the macros' typical-only view and
  the assumed 1.5 mW a macro, so they are estimates.
- The tops' port register skews, 32.5 and 39.5 ps, are over the plan's 30 ps
  aim, which sign-off passes.
