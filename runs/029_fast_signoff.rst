.. ----------------------------------------------------------------------------
.. 029_fast_signoff.rst : the grade's levels signed off one by one
.. ----------------------------------------------------------------------------

===================================================
Run 029: the grade's levels signed off one by one
===================================================

Run 028 built the grade from commit ea96bd3 but could not sign it off,
since its levels had no records on the final RTL. On that build, in the same
clone and with an empty ``HOME``, each grade level was then signed off with
the ordinary bars and ``--record``, one at a time, and the grade's project
checks were run::

    signoff run signoff/fst_su_fast.toml --out build/signoff/fst_su_fast --record
    signoff run signoff/fst_stu_fast.toml --out build/signoff/fst_stu_fast --record
    signoff run signoff/fst_top_fast.toml --out build/signoff/fst_top_fast --record
    make checks-fast CHECK_STAGE_FILE=final NUM_THREADS=8

They ran from 21:57 to 23:00 UTC on 2026-12-21. The 52 figures written to
``runs/signoff.csv`` are committed with this record.

1. Verdicts
===========

::

    SIGNOFF PASS fst_su_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fst_stu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fst_top_fast (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, faults, record

``checks-fast`` passed every check: scan shift, the four-state reset on the
grade's RTL and netlists, SLVT share, the IR sum, flat timing at 0.909 ns,
the die pin match and the floorplan check.

2. Figures
==========

Setup is at SS and hold at FF, from sign-off's extraction with 5% OCV and
30 ps and 8 ps of uncertainty, at 0.909 ns.

=============================  =============  =============  =============
Figure                         fst_su         fst_stu        fst_top
=============================  =============  =============  =============
Setup WNS (ps)                 +38.8          +31.4          +28.8
Hold WNS (ps)                  +9.2           +9.5           +8.9
Port register skew (ps)        7.5            4.8            17.1
IR drop VDD, VSS, 1.65 mW      0.65%, 0.42%   0.41%, 0.61%   0.41%, 0.40%
SLVT share                     25.6%          1.9%           14.3%
Cells synthesized              17,021         8,725          7,741
Cells routed, without fill     21,578         12,164         20,427
Mutants, all and control       30/30, 18/20   29/30, 19/20   29/30, 19/20
Lines, branches covered        100%, 100%     100%, 100%     100%, 99.4%
=============================  =============  =============  =============

The project's checks on the same layouts::

    VDD       0.411    0.648    0.413   1.059    3.0  PASS
    VSS       0.398    0.418    0.611   1.009    3.0  PASS
    flat func  SS setup WNS      25.0 ps  TNS         0.0 ps  PASS
    flat func  FF hold  WNS       8.9 ps  TNS         0.0 ps  PASS
    PASS pins: 781 pins of build/handoff/fast/fst_top/fst_top.pins.csv equal handoff/fst_top.base.pins.csv
    PASS utilization:fst_su: 56.3% of 9891 um2 (target 56% +/- 1)

Every level meets timing at 0.909 ns, and the top's port budgets are the
base's. The top's port register skew is 17.1 ps, against 32.5 ps in the
base. Its setup slack fell from +108.6 to +28.8 ps, close to the plan's
estimate of about 17 ps left after the shorter period.

3. The DRC miss
===============

The deck ran on 131 of the top's 651 windows and judged one marker::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (3.97, 124.34) in fst_top; stock blocks have none

The marker is an 18 nm square, a V0 cut inside the cell ``_12179_``
(OAI21x1) in the row at y 124.2 um of the west strip. The router reached
that cell's pin A2 on net ``_06972_`` with a via to M2 at (3.969, 124.317)
um and two M1 patches 7 nm wide beside it (``RECT ( 9 28 16 47 )`` and
``RECT ( 9 -11 16 10 )`` in the routed DEF), which widen the pin's M1 over
the cell's own V0, so the V0 no longer matches the M1 width. The router's
own check found no marker, and the base and east tops had none in three
draws each. The layout repeats exactly
from the same commit and thread count, so the marker stands until an ECO
reroutes ``_06972_`` in the routed top, with its pin access kept off those
patches. That ECO was not written in
this run, and the miss is listed in ``signoff/pending``.
