.. ----------------------------------------------------------------------------
.. 032_fast_drc_draws.rst : further DRC draws on the grade top
.. ----------------------------------------------------------------------------

=====================================================
Run 032: further DRC draws on the grade top
=====================================================

As for the base and east tops in runs 022 and 024, sign-off's ``drc`` group
was run with seeds 2 and 3 on the grade top of release run 031 (commit
40a621d, with its ECO stage), side by side, each with its own ``--out`` and
an empty ``HOME``::

    signoff run signoff/fst_top_fast.toml --only drc --seed 2 -j 4 --out <scratch>/drc_fast_seed2
    signoff run signoff/fst_top_fast.toml --only drc --seed 3 -j 4 --out <scratch>/drc_fast_seed3

1. Results
==========

Windows are told apart as in run 022, by the shapes of each layer in their
clips (number and bounding box), read with KLayout's Python module from the
window files that each run leaves in its ``drc`` folder.

=====================  ==========  ===============  =============
Draw                   Windows     Judged markers   Time (UTC)
=====================  ==========  ===============  =============
default (run 031)      131         0                02:08-02:42
seed 2                 131         0                03:12-04:13
seed 3                 131         0                03:12-04:17
all three, distinct    223 of 651  0
=====================  ==========  ===============  =============

Both runs passed ``drc`` with its three items (wires and cells of the
database all in the GDS, and the deck's markers)::

    PASS  drc          3 of 3 items passed, 3647 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 132365 markers lie in 18 rules that stock blocks break too, and are not judged

The seed 3 run passed the same way in 3847 s. The three draws cover 223
distinct windows, about as many as the base top's 222 and the east top's
230.

2. Not checked
==============

- 428 of the grade top's 651 windows were in none of the three draws.
- The markers that sign-off sets aside as rules that stock blocks break too
  were not examined.
