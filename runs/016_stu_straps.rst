.. ----------------------------------------------------------------------------
.. 016_stu_straps.rst : STU straps moved off its west pins
.. ----------------------------------------------------------------------------

============================================
Run 016: STU straps moved off its west pins
============================================

Run 015 left one short at a west pin of ``u_stu`` (167.48, 150.43 um). The
STU's logic straps on M5 started 0.3 um in from its west edge, 0.06 um beyond
the inner end of the 0.24 um pins, so the top's router reached that pin only
by a via that touched the strap. The markers also kept the routed repair
from taking its rounds: in run 015 every round was undone because it
"brought violations" (4 against 3), among them a round that had met setup.

The straps now start 1.35 um in (same pitch), commit 5078da2. The STU was
rebuilt and passed a whole sign-off with ``--record``, and the top was
rebuilt by ``make top-gds top-views PARTITIONS_BUILT=1 NUM_THREADS=8`` on its
new views. The same change had first been tried in a scratch copy of the
tree, which gave the same figures.

1. Before and after
===================

The figures below are the flow's, after the fill step, at SS for setup and
FF for hold, and the router's markers.

==============================  ============  ============
Figure                          run 015       run 016
==============================  ============  ============
STU setup slack (sign-off)      +102.8 ps     +62.4 ps
STU hold slack (sign-off)       +9.9 ps       +8.8 ps
STU IR drop (sign-off)          0.52%         0.32%
Top global route overflow       1             6
Top setup slack, flow           -115.3 ps     +7.5 ps
Top hold slack, flow            +10.1 ps      +10.1 ps
Top router markers              3             0
Top pins over the slew limit    9             3
Top nets led far round          11            8
==============================  ============  ============

The west strip still carries nets that detailed routing leads round it
(8 of them with 246 to 286 um of wire for 23 to 51 um of pin spread), and
three of them break the slew limit (worst 396 ps against 320 ps). The cause
is the request inputs' hold padding of run 014, section 5.

2. Sign-off
===========

A whole sign-off run of the top started on this layout and was stopped in
its DRC check, 33 minutes in, once the margin trial of section 3 had given
a better layout. Every other check had ended:

::

    OPEN  electrical   7 of 13 items passed, 142 s
          fail slew/func/SS: 4 pins over; worst load_slew20365/A 0.4505 ns (at most 0.32), rebuffer9418/A 0.4425 ns (at most 0.32)
    FAIL  slack        35 of 37 items passed, 144 s
          fail pending/setup/func/TT: nothing fails under the pending row fst_top:slack:setup/func/TT: remove the row
          fail setup/func/SS: -0.009731 ns (at least 0), event_kind_q[5]$_SDFF_PP0_/QN to u_regs.lost_add_q[2]$_SDFF_PP0_/D; 1 of 5751 endpoints miss, by 0.009731 ns in all
    FAIL  routing      5 of 6 items passed, 590 s
          fail pending/rules/Short/M5: nothing fails under the pending row fst_top:routing:rules/Short/M5: remove the row
    PASS  ir           2 of 2 items passed, 974 s

The short is gone. The one setup miss runs through ``net11228``, one of the
nets that detailed routing leads far round (246 um of wire for 46 um of pin
spread), and sign-off's extraction read it 17 ps slower than the flow's
(+7.5 ps against -9.7 ps).

3. Setup margin on the routes
=============================

The repair on global routes and on the routed layout aimed at 5 ps of setup
slack, less than the gap between the two extractions. Aimed at 25 ps, in a
scratch copy of the tree on the same inputs, it gave:

==============================  ============  ============
Figure (flow, after fill)       margin 5 ps   margin 25 ps
==============================  ============  ============
Setup slack, SS                 +7.5 ps       +27.1 ps
Hold slack, FF                  +10.1 ps      +10.0 ps
Global route overflow           6             6
Router markers                  0             0
Pins over the slew limit        3             0
==============================  ============  ============

The margin of 25 ps was taken into the flow (run 017).
