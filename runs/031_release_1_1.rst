.. ----------------------------------------------------------------------------
.. 031_release_1_1.rst : release run of both revisions and the grade
.. ----------------------------------------------------------------------------

=====================================================
Run 031: release run of both revisions and the grade
=====================================================

Commit 40a621d, which adds the grade top's ECO stage (run 030), was cloned
into an empty folder beside the project, with ``build/`` a link to an empty
cache folder, and built and judged with an empty ``HOME`` by::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release

It started at 00:06:59 and ended at 02:45:45 UTC on 2026-12-22 (2 hours
39 minutes), with exit status 0. Beside it ran only the grade's update
proof and its self-test, about 8 minutes at 4 threads during the first
sign-off. This run is release 1.1.

1. Verdicts
===========

The three builds ran side by side, then every level was signed off one at a
time with the release bars, then the project's checks of each product.

=================  ========  ==================================================
Stage              End       Verdict
=================  ========  ==================================================
Build, all         00:18     layouts, GDS, views and hand-off folders
``fst_su``         00:30     SIGNOFF PASS, 29 passed
``fst_stu``        00:36     SIGNOFF PASS, 29 passed
``fst_top``        01:08     SIGNOFF PASS, 31 passed
``fst_stu_east``   01:14     SIGNOFF PASS, 30 passed
``fst_top_east``   01:49     SIGNOFF PASS, 32 passed
``fst_su_fast``    02:02     SIGNOFF PASS, 29 passed
``fst_stu_fast``   02:08     SIGNOFF PASS, 29 passed
``fst_top_fast``   02:42     SIGNOFF PASS, 31 passed
``checks-all``     02:45     PASS, every check
``checks-east``    02:45     PASS, every check and the revision match
``checks-fast``    02:45     PASS, every check and the pin match
=================  ========  ==================================================

Sign-off's last lines, each with the release bars (``"release": true`` in
every report)::

    SIGNOFF PASS fst_su: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fst_stu_east: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_east: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS fst_su_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_fast: 31 passed; not applicable: frozen, antenna, faults

The grade top's ECO stage ran in the build (``ECO nets routed again: 10``,
no router marker), and its DRC judged no marker on its 131 windows.

2. Figures
==========

The five 1.0 GHz levels gave release 1.0's figures exactly, as in run 028.
The grade's figures equal run 029's to the tenth of a picosecond, so the
ECO's reroute moved none of them. Setup is at SS and hold at FF, from
sign-off's extraction, at 1.0 GHz for ``base`` and ``east`` and 0.909 ns
for ``fast``.

======================  ============  ============  ============  ============  ============
Figure                  ``fst_su``    ``fst_stu``   ``fst_top``   east STU      east top
======================  ============  ============  ============  ============  ============
Setup WNS (ps)          +35.5         +62.4         +108.6        +62.8         +68.2
Hold WNS (ps)           +8.4          +8.8          +7.8          +10.1         +4.8
Port register skew      7.2           4.9           32.5          6.7           39.5
IR drop                 0.53%         0.32%         0.37%         0.81%         0.34%
SLVT share              18.5%         4.8%          11.5%         6.1%          9.1%
======================  ============  ============  ============  ============  ============

The grade's levels are given below.

======================  ================  ================  ================
Figure                  ``fst_su_fast``   ``fst_stu_fast``  ``fst_top_fast``
======================  ================  ================  ================
Setup WNS (ps)          +38.8             +31.4             +28.8
Hold WNS (ps)           +9.2              +9.5              +8.9
Port register skew      7.5               4.8               17.1
IR drop, 1.65 mW        0.65%             0.61%             0.41%
SLVT share              25.6%             1.9%              14.3%
Cells routed            21,578            12,164            20,427
======================  ================  ================  ================

The project's checks on the grade::

    VDD       0.411    0.648    0.413   1.059    3.0  PASS
    VSS       0.398    0.418    0.611   1.009    3.0  PASS
    flat func  SS setup WNS      25.0 ps  TNS         0.0 ps  PASS
    flat func  FF hold  WNS       8.9 ps  TNS         0.0 ps  PASS
    PASS pins: 781 pins of build/handoff/fast/fst_top/fst_top.pins.csv equal handoff/fst_top.base.pins.csv
    PASS utilization:fst_su: 56.3% of 9891 um2 (target 56% +/- 1)
    PASS utilization:fst_stu: 51.8% of 12121 um2 (target 52% +/- 1)

and on the two 1.0 GHz revisions, flat setup +35.5 and +29.5 ps at SS,
flat hold +7.7 and +2.2 ps at FF, IR sums of 0.84% and 1.05% on VDD, and
the east revision's match to the base (SU layouts, north, south and west
pins, east pin order), each as in run 028.

3. What was not checked
=======================

Sign-off's DRC judged 131 of the 651 windows of each top and 36 of each
partition's 112 or 155 windows, its default draw. The base and east tops'
further draws are in runs 022 and 024, and the grade top had none. The
macro's power and drop rest on its typical-only view and are estimates.
The grade's update proof and update match run in CI, not in this run.
