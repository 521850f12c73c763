.. ----------------------------------------------------------------------------
.. 022_drc_draws.rst : further DRC draws on both tops
.. ----------------------------------------------------------------------------

=====================================================
Run 022: further DRC draws on both tops
=====================================================

Sign-off's ``drc`` group runs the kit's deck on a draw of 131 of the top's
651 windows, and ``--seed`` draws others. The group was run with seeds 2
and 3 on each top, each run with its own ``--out``, for example::

    signoff run signoff/fst_top.toml --only drc --seed 2 -j 4 --out build/signoff_drc_base_seed2
    signoff run signoff/fst_top_east.toml --only drc --seed 2 -j 3 --out build/signoff_drc_east_seed2

The layouts are the ones that ``make`` builds at commit 4bbc8c7 (run 020's
build). The base top's routed DEF, and the SUs' and the STU's, are byte for
byte the same as those of the release run 021, which checked the default
draw, and as those of run 019, since the base's layout scripts have not
changed since commit d954175. The east top's windows were cut at the start
of its runs, from the layout that run 021 signed off with the same sign-off
figures. Run 023 then laid out the east top's routes again, and that layout
was judged on its default draw only.

1. Results
==========

Each draw is counted in the table below. A window is told from another by
the shapes in its clip (per layer, their number and bounding box), read with
KLayout's Python module from the window files that each run leaves in its
``drc`` folder, so a window drawn twice counts once.

================  =====================  ==========  ===============  =============
Top               Draw                   Windows     Judged markers   Time (UTC)
================  =====================  ==========  ===============  =============
``fst_top``       default (run 021)      131         0                08:18-09:04
``fst_top``       seed 2                 131         0                06:30-08:35
``fst_top``       seed 3                 131         0                06:30-08:41
``fst_top``       all three, distinct    222 of 651  0
``fst_top_east``  default (run 021)      131         0                09:06-09:42
``fst_top_east``  seed 2                 131         0                07:21-10:16
``fst_top_east``  seed 3                 131         0                07:21-10:42
``fst_top_east``  all three, distinct    230 of 651  0
================  =====================  ==========  ===============  =============

Each run passed ``drc`` with its three items (wires and cells of the
database all in the GDS, and the deck's markers)::

    PASS  drc          3 of 3 items passed, 7509 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 133085 markers lie in 17 rules that stock blocks break too, and are not judged

The draws overlap far more than independent draws of 131 windows would
(about 319 distinct windows expected from three), so sign-off's draw is
not uniform over the die.

2. Not checked
==============

- 429 of the base top's 651 windows were in none of the three draws.
- 421 of the east top's 651 windows were in none of the three draws, and
  the east top of run 023 was judged on its default draw alone.
- The markers that sign-off sets aside as rules that stock blocks break too
  (about 133,000 a draw) were not examined.
- The draws ran at lower priority beside other runs, which changes only
  their time.
