.. ----------------------------------------------------------------------------
.. 027_floorplan_band.rst : floorplan check held to one point
.. ----------------------------------------------------------------------------

=============================================
Run 027: floorplan check held to one point
=============================================

The floorplan check passed a partition within 3 points of its utilization
target, so an east STU at 53% or a base STU at 49% would have passed. The
outlines are set to within a site and the routed figures lie within 0.6
points of their targets, so the band is now one point (commit ef73a00).
Placed layouts lie 1.7 to 2.3 points under their routed figures, since the
tree, repair and hold buffers come later, so with ``--placed``, which make
adds for a ``placed.def``, a partition may lie up to 3 points under its
target and at most one over (commit 2c3accd).

The check was run on the layouts of the release run 028 build of commit
ea96bd3, below. The first line is the base STU's routed layout judged
against the east target of 56%, which fails, as it must::

    FAIL utilization:fst_stu: 51.4% of 12121 um2 (target 56% +/- 1)
    FAIL floorplan: 1 checks failed

The routed layouts against their own targets::

    PASS utilization:fst_stu: 51.4% of 12121 um2 (target 52% +/- 1)     base
    PASS utilization:fst_su: 56.1% of 9891 um2 (target 56% +/- 1)       base and east
    PASS utilization:fst_stu: 55.9% of 11137 um2 (target 56% +/- 1)     east
    PASS utilization:fst_su: 56.3% of 9891 um2 (target 56% +/- 1)       grade
    PASS utilization:fst_stu: 51.8% of 12121 um2 (target 52% +/- 1)     grade

The base's legal placements, without and with the allowance::

    FAIL utilization:fst_su: 53.7% of 9891 um2 (target 56% +/- 1)
    FAIL utilization:fst_stu: 50.3% of 12121 um2 (target 52% +/- 1)
    PASS utilization:fst_su: 53.7% of 9891 um2 (target 56% -4/+1)
    PASS utilization:fst_stu: 50.3% of 12121 um2 (target 52% -4/+1)

The band also caught the grade's first SU (run 025) at 58.1%, which run 026
brought to 56.3%.

``make check-floorplan-selftest`` gains a case of the base STU's outline at
54% against the east target. The three-point band passed it and the
one-point band fails it on ``utilization:fst_stu``. The case's layout is
small: 16 macros where the base has them, with 7 more macros and 121 clock
gates standing in for the cells' area.
