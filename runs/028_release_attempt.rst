.. ----------------------------------------------------------------------------
.. 028_release_attempt.rst : first release run with the 1.1 GHz grade
.. ----------------------------------------------------------------------------

=====================================================
Run 028: first release run with the 1.1 GHz grade
=====================================================

Commit ea96bd3 was cloned into an empty folder beside the project, with
``build/`` a link to an empty cache folder, and built and judged with an
empty ``HOME`` by::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release \
        SIGNOFF_RECORD="fst_su_fast fst_stu_fast fst_top_fast"

The grade's levels had no rows in ``runs/signoff.csv`` on their final RTL,
so the run was to write them. Sign-off refuses that with the release bars,
so the grade was not signed off in this run and the run is not release 1.1.
It started at 19:24:16 and ended at 21:45:59 UTC on 2026-12-21 (2 hours
22 minutes), with exit status 2. CI ran on a clean clone of a later commit
with the same code beside it from 19:51 to 20:12, which slowed the first
sign-off stages.

1. Verdicts
===========

=================  ========  ==================================================
Stage              End       Verdict
=================  ========  ==================================================
Build, grade       19:40     layouts, GDS, views and hand-off folder
Build, base        19:40     the same, side by side with the grade
Build, east        19:47     STU and top as the ECO on the base's databases
``fst_su``         20:17     SIGNOFF PASS, 29 passed
``fst_stu``        20:24     SIGNOFF PASS, 29 passed
``fst_top``        21:01     SIGNOFF PASS, 31 passed
``fst_stu_east``   21:08     SIGNOFF PASS, 30 passed
``fst_top_east``   21:43     SIGNOFF PASS, 32 passed
``fst_su_fast``    21:43     SIGNOFF ERROR, nothing run
``fst_stu_fast``   21:43     SIGNOFF ERROR, nothing run
``fst_top_fast``   21:43     SIGNOFF ERROR, nothing run
``checks-all``     21:44     PASS, every check
``checks-east``    21:45     PASS, every check
``checks-fast``    21:46     FAIL, IR sum and flat timing without the grade's
                             sign-off runs; every other check passed
=================  ========  ==================================================

::

    SIGNOFF PASS fst_su: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fst_stu_east: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_east: 32 passed; not applicable: antenna, faults
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. The 1.0 GHz revisions
========================

The five 1.0 GHz levels were rebuilt from the released scripts beside the
grade and give the figures of release 1.0 (run 024) to the last digit that
the reports print, and ``record`` passed at each of them.

=============================  ==================  ==================
Figure                         ``base``            ``east``
=============================  ==================  ==================
Setup WNS, SU, STU, top (ps)   +35.5, +62.4,       +35.5, +62.8,
                               +108.6              +68.2
Hold WNS at FF (ps)            +8.4, +8.8, +7.8    +8.4, +10.1, +4.8
Flat setup SS, hold FF (ps)    +35.5, +7.7         +29.5, +2.2
IR sum VDD, VSS                0.839%, 0.902%      1.054%, 1.151%
Port register skew (ps)        32.5                39.5
Cells routed, SU, STU, top     21,686, 11,855,     21,686, 11,781,
                               22,185              22,707
Top mutants, all and control   29 of 30, 19 of 20  29 of 30, 19 of 20
=============================  ==================  ==================

3. The grade in this run
========================

The grade's build ran and its project checks that need no sign-off run
passed: scan shift through all 25 chains, the four-state reset on its RTL and
netlists, SLVT share, the floorplan check at one point and the die pin match
(781 pins equal to the base's). The grade's levels were then signed off on
this build, each with ``--record`` and the ordinary bars, and its IR sum and
flat timing run (run 029).

4. What follows
===============

With the grade's rows in ``runs/signoff.csv``, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout, without ``SIGNOFF_RECORD``,
can judge all eight levels with the release bars. That run is release 1.1's,
and it was not made in this run.
