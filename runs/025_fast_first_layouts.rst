.. ----------------------------------------------------------------------------
.. 025_fast_first_layouts.rst : first layouts of the 1.1 GHz grade
.. ----------------------------------------------------------------------------

==================================================
Run 025: first layouts of the 1.1 GHz grade
==================================================

The grade was built with ``make fast`` from commit 71abfbd with the clock
patch of commit 2f8c1d0, on the RTL as released (no RTL patch), with the
constraints at 0.909 ns and the write clock of the macros on the registers'
branch. The SU and the top ran with 4 threads and the STU with 3, and each
level was signed off alone. The question was how far the base's RTL and
scripts carry the grade before any restructuring, and which stages limit it.

1. Synthesis
============

Synthesis at 0.909 ns picks faster structures than at 1.0 ns, so every level
grows. Its own layout estimate closed the STU and the top and left the SU's
output ports 7 ps short, which placement repaired.

=========  ==================  ==================  ===========================
Level      Cells at 1.0 ns     Cells at 0.909 ns   Estimate at 0.909 ns
=========  ==================  ==================  ===========================
fst_su     17,576              18,714              7 ps short, out_index port
fst_stu    8,672               8,741               3 ps to spare
fst_top    7,607               7,746               6 ps to spare
=========  ==================  ==================  ===========================

2. Stage slacks
===============

The worst path of each stage, at SS with ideal clocks after legal placement,
and from the router's extraction with the clock tree after routing, is given
below in ps.

=========================  ============  ============
Stage                      Placed        Routed
=========================  ============  ============
SU 3, read and decode      +65.5         +80.5
SU 4, forward select       +81.9         +72.9
SU 4, METER refill         +28.7         +31.3
SU 5, update loop          +40.3         +31.4
SU 6, encode and write     +114.9        +71.1
STU 4, read and decode     +49.5         +30.0
STU 5, forward select      +91.9         +48.8
STU 6, counter loop        +52.4         +35.6
STU 7, encode and write    +67.2         +38.4
=========================  ============  ============

The placed slacks are far better than the scaled estimate of the grade's
review (G2: -12 to -48 ps), because that estimate took the 1.0 GHz netlist
at the shorter period, while synthesis at 0.909 ns spends cells and SLVT on
the long paths. The worst SU path after placement runs from the k = 1 reset
match register through the choice among the six rate and stamp sources of
the METER refill (392 ps, with high-fanout select buffers) into the 36 by 17
bit carry-save product (430 ps)::

    u_table.k1_reset_q/QN        57.2   SDFHx4
    rebuffer1787/Y               76.8   INVx8 SLVT
    ...                                  (source choice, AO22, OR3, NOR3, AO331)
    rebuffer903/Y               392.1   BUFx6f SLVT
    _30958_/SN                  487.5   FAx1 (product tree)
    ...
    u_refill.product_sum_c_q[17]/D  822.1   slack +28.7

The macro clock branches came out 38.1 ps (SU) and 47.7 ps (STU) ahead of the
registers on the read clock, and 7.2 and 6.1 ps ahead on the write clock.
Both write stages keep 38 ps or more after routing, where the base's early
write clock would have cost them 40 ps.

3. Sign-off
===========

Each level was signed off alone with its configuration, the SU and the top
with ``--record`` to write their first rows of ``runs/signoff.csv``::

    SIGNOFF PASS fst_su_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fst_stu_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The STU failed only on ``record``, since ``runs/signoff.csv`` had no row for
it yet. Setup and hold are from sign-off's extraction at SS and FF.

The top, signed off after the SU's RTL had already been patched for run 026,
failed on two checks::

    SIGNOFF FAIL fst_top_fast (not signed off): 28 passed; failed: electrical, levels; ...
    fail slew/func/SS: 8 pins over; worst load_slew21291/A 0.6357 ns (at most 0.32), load_slew21721/A 0.5743 ns (at most 0.32)
    fail fst_su: build/signoff/fst_su_fast/report.json says PASS, but changed since: .../fst_meter_product.sv, .../fst_su_update.sv

``levels`` failed because the partitions' RTL had changed since their runs.
The slew misses are real. Two nets in the west strip, each from a repair
buffer to a load 35 um away (``net10127`` and ``net13002``), were routed over
249 and 262 um, up towards the north strip and back, around the 8 gcell edges
that the global route had left short of tracks there. The flow's own report
after routing (``final_electrical.rpt``) already listed 7 of the 8 pins, and
the flow went on. Setup was +20.4 ps and hold +8.7 ps at sign-off, and every
other check passed. The top laid out again on run 026's SU views had no slew
miss in that report, so this layout was not repaired.

=============================  ===========  ===========
Figure                         fst_su       fst_stu
=============================  ===========  ===========
Setup WNS, SS (ps)             +36.7        +31.4
Hold WNS, FF (ps)              +9.3         +9.5
IR drop, 1.65 mW a macro       0.62%        0.61%
SLVT share routed              31.2%        1.9%
Utilization routed             58.1%        51.8%
Mutants caught, all            30 of 30     29 of 30
Mutants caught, control        18 of 20     19 of 20
=============================  ===========  ===========

The testbench passed on the grade's RTL and netlists with coverage and
mutants at the bars, and equivalence proved each netlist equal to the RTL.

4. What limits the grade
========================

Timing closes at every level on the released RTL, but two figures of the SU
come out at or over their bounds:

- SLVT share 31.2% against the limit of 32%, well over the repair target of
  25%. Synthesis placed 2,438 SLVT cells (1,875 at 1.0 ns) and repair after
  the tree and at global route brought that to 7,237. Any later repair would
  cross the limit.
- Utilization 58.1% of the base outline against the SU target of 56%, outside
  the floorplan check's band of one point. The grade holds 198 um2 more cell
  area than the base in the same outline: 139 um2 of logic from synthesis at
  the shorter period and 53 um2 of buffers.

Both come from logic that synthesis and repair speed up with larger and
faster cells. The METER refill and the update loop hold the two worst stages,
so the next attempt restructures them (run 026).

The partitions' pins were placed again by the pins stage, with the grade's
netlists, and differ from the base's (237 of 241 SU pins and 151 of 196 STU
pins moved along their edges). The die pins are what the chip sees, and the
grade's 781 die pins equal the base's committed pin file exactly.
