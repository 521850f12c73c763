.. ----------------------------------------------------------------------------
.. 033_error_injection_eco.rst : error injection as an ECO of the three products
.. ----------------------------------------------------------------------------

=====================================================================
Run 033: error injection as an ECO of the three released products
=====================================================================

The RTL change of ``eco/inj/fst_inj.patch`` reaches the released routed
databases of ``base``, ``east`` and ``fast`` through the ECO stages of
``eco/inj/inj.mk`` (specification section 11). Every figure below comes
from the build folder of ``make signoff-build NUM_THREADS=8`` and the
sign-off runs of the eight ``_inj`` configurations with ``--record``, in
two rounds on 2026-12-22 (UTC):

* Round A, on commit 7f5968d: build 14:15 to 14:29, sign-off 15:16 to
  16:32, two levels at a time (``-j 7`` each).
* Round B, on commit 637620d, which adds the fixes of section 3: ECO stages
  again 18:07 to 18:16, sign-off 18:24 to 19:23, three levels at a time
  (``-j 7`` each). Its rows are in ``runs/signoff.csv``.

The levels were signed off side by side, not one at a time, to end within
the session. Release 1.2 (one clean-checkout ``make signoff
SIGNOFF_ARGS=--release``) was not run: section 4 says why.

The released start of each ECO was held by sign-off's ``[[rebuilt]]``
check against the committed checksums in ``eco/inj/released/``, and
passed at every level in both rounds.

1. ECO stages (flow figures, round B)
=====================================

Gates and registers are the patch's; repair cells are those that the
placement-based and the routed repair added on new and touched paths.
Setup is at SS, hold at FF, both in the func mode, on the flow's own
extraction; sign-off's figures are in section 2.

===================  =====  =====  =======  ===========  ============  ============  ====================
Level                Gates  Regs   Removed  Repair       Setup before  Hold before   Chains (flops)
                     added  added           cells        and after     and after
===================  =====  =====  =======  ===========  ============  ============  ====================
``fst_su``           264    9      240      11 + 49      25.2 / 25.2   8.9 / 9.7     835, 836, 836, 845
``fst_stu``          442    18     434      59 + 40      27.1 / 25.6   9.1 / 9.3     496, 515, 496, 497
``fst_stu`` east     442    18     426      44 + 29      30.8 / 25.9   10.5 / 9.9    514, 497, 496, 497
``fst_su`` fast      270    9      272      47 + 31      30.9 / 22.7   9.5 / 9.5     835, 836, 845, 836
``fst_stu`` fast     485    18     436      59 + 0       24.8 / 23.3   10.3 / 10.1   496, 515, 496, 497
``fst_top``          48     0      45       1 + 5        91.5 / 91.4   10.1 / 10.1   unchanged
``fst_top`` east     48     0      41       30 + 3       55.8 / 46.2   6.2 / 6.1     unchanged
``fst_top`` fast     55     0      64       37 + 2       29.5 / 10.0   10.1 / 10.1   unchanged
===================  =====  =====  =======  ===========  ============  ============  ====================

Every chain stays on one clock and under 1,000 flops; a new flop is
stitched at the ``scan_out`` end of the chain nearest to it, and each such
chain reaches its port no later than it did in the release.

The write stage's routed setup slack (cycle 6 in the SU, cycle 7, the
encode and write, in the STU), from the stage report of the released
database, after the incremental route and in the final database, in ps:

===================  ========  ============  =====
Level                Released  Routed (ECO)  Final
===================  ========  ============  =====
``fst_su``           70.4      83.7          65.8
``fst_stu``          37.4      46.3          46.3
``fst_stu`` east     49.0      21.2          25.9
``fst_su`` fast      87.4      41.8          45.2
``fst_stu`` fast     38.4      52.1          52.1
===================  ========  ============  =====

No write stage gains a gate level (review I2): ``FLIP`` enters each check
bit's tree from a synthesis of the new RTL, taken whole. The east STU's
write stage loses 23 ps and the grade SU's 42 ps, both on the check trees
that the patch copies; both keep over 20 ps.

Pictures of the five ECO'd partitions, with the added cells marked, are in
``doc/images/`` (``fst_su_inj.png``, ``fst_stu_inj.png``,
``fst_stu_east_inj.png``, ``fst_su_fast_inj.png``,
``fst_stu_fast_inj.png``), drawn by ``make inj-images`` from round B.

2. Sign-off
===========

Round B, with the pending rows of section 3::

    SIGNOFF PASS fst_su_inj: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL fst_stu_inj (not signed off): 29 passed; failed: equiv; ...
    SIGNOFF OPEN fst_top_inj (not signed off): 29 passed; open: routing, levels; ...
    SIGNOFF FAIL fst_stu_east_inj (not signed off): 29 passed; failed: equiv; ...
    SIGNOFF FAIL fst_top_east_inj (not signed off): 29 passed; failed: routing, levels; ...
    SIGNOFF PASS fst_su_fast_inj: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL fst_stu_fast_inj (not signed off): 29 passed; failed: equiv; ...
    SIGNOFF OPEN fst_top_fast_inj (not signed off): 30 passed; open: levels; ...

The three STUs and the east top started before the pending rows were
written, so they show FAIL; their failed items are exactly those rows.
Every other check passed at every level, ``frozen``, ``rtl``, ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``drc``, ``lvs``, ``ir`` and
``rebuilt`` included.

Sign-off's own figures, worst over both modes and the SS, TT and FF
corners; ``frozen``'s figures against the released database:

======================  =====  =======  =======  =====  ======  ======  =====  ===========
Level                   Cells  Cells    Resized  Moved  Nets    Setup   Hold   Utilization
                        added  removed                  routed  (ps)    (ps)   (sign-off)
======================  =====  =======  =======  =====  ======  ======  =====  ===========
``fst_su_inj``          345    240      0        0      1,063   +35.5   +8.0   78.8%
``fst_stu_inj``         571    434      0        0      1,662   +62.2   +9.0   51.6%
``fst_top_inj``         54     45       0        0      1,980   +107.5  +7.8   86.9%
``fst_stu_east_inj``    550    426      0        0      1,634   +46.9   +9.8   56.1%
``fst_top_east_inj``    81     41       0        0      1,982   +60.8   +4.9   86.8%
``fst_su_fast_inj``     368    272      0        0      1,139   +31.6   +9.2   78.9%
``fst_stu_fast_inj``    570    436      0        0      1,666   +32.1   +9.8   52.0%
``fst_top_fast_inj``    95     64       0        0      2,178   +9.4    +8.9   86.7%
======================  =====  =======  =======  =====  ======  ======  =====  ===========

Sign-off's utilization counts all placed cells over the core; the
project's measure of the specification is that of the floorplan check.
The released levels' hold was +8.4 (SU), +8.8 (STU), +7.8 (top) and +4.8
ps (east top); the east top's +4.9 ps is the thinnest, as released. The
grade top's setup falls from +28.8 to +9.4 ps at sign-off; its worst path
runs from the register port's address (``u_reg_port.addr_q[2]``) to the
register read data (``u_regs.step_rdata_q[2]``), the decode that the top's
patch changes. It is the thinnest setup margin of the ECO.

3. Misses and attempts
======================

Round A gave SIGNOFF PASS at ``fst_su_inj`` only. Its other misses, their
causes and what was done:

* ``frozen``, placement, at ``fst_stu_east_inj`` (2 cells),
  ``fst_su_fast_inj`` (3), ``fst_stu_fast_inj`` (2) and
  ``fst_top_fast_inj`` (1): released cells moved by one or a few sites. The
  routed repair legalizes the cells that it adds, and that moved unchanged
  neighbours, which were held against change but not locked in place.
  Fixed: unchanged placed cells are locked through every repair
  (commit 7348d8b). Round B: no cell moved at any level.
* ``rebuilt`` of the tops' die pin files: the built pin file's header names
  the ECO'd layout that it was read from, so it cannot equal the released
  file, whose header names the released layout. Fixed: each ECO'd top has
  its own committed pin file (``handoff/fst_top.PRODUCT_inj.pins.csv``),
  which ``rebuilt`` holds, and ``make checks-PRODUCT-inj`` holds it pin by
  pin to the released product's (781 pins equal in each product). The
  released pin files are unchanged.
* ``power``, ``ir`` and ``levels`` at ``fst_top_east_inj``: its
  configuration read the released east STU's report. Fixed (commit
  f820b09).
* ``equiv`` at the three STUs: open, below.
* ``routing`` at ``fst_top_inj`` and ``fst_top_east_inj``: open, below.

3.1 STU equivalence (open)
--------------------------

``equiv`` leaves 242 of 2,004 registers' next states undecided at each STU:
``read_data_q`` of both lanes, the SECDED decode and correction of the read
word. No point is found different. The ECO keeps the released decode, and
the synthesis of the new RTL rebuilt its XOR trees in another form, which
the proof's SAT stage does not close in its time. The SU, whose synthesis
kept the form, proves in 5 minutes. ``rtl`` passes at every STU, and the
ECO's patch saw no decode output change in 65,536 random patterns.

Attempts: the default time-outs (242 undecided, about 13 minutes a level);
``patience = 4`` with ``--only equiv`` on ``fst_stu_inj`` (59 undecided
after 36 minutes). Not tried: larger patience, or a synthesis of the new
RTL that keeps the decode's structure. The item stays in
``signoff/pending``. Run 034 tried patience 16 and puts an equivalence
check of the project's in its place.

3.2 Tops' M5 markers at the SU's edge band (open)
-------------------------------------------------

Sign-off's routing check on ``fst_top_inj`` finds 6 M5 shorts and 1 M5
spacing marker between top wires and the ECO'd SU (``u_su0`` and ``u_su1``,
at y 155.6 um), and on ``fst_top_east_inj`` 3 shorts and 1 spacing marker
(``u_su1`` and ``u_su2``). The ECO'd SU routes the new scan-end net of
chain 3 (``inject_flip_q[7]`` to the ``scan_out[3]`` output buffer) on M5
at (46.19, 0.20) um, inside the 1 um band along its south edge in which
the top's abstract shows the partition's own shapes. The released
abstract had a gap there, and the top's wires run through it. The ECO
stage places new cells 2 um inside the core, but it did not keep new wires
out of the band.

Attempts:

1. New cells 2 um inside the core, wires unconstrained (rounds A and B):
   the markers above.
2. A routing obstruction on every free rectangle of the band (2 um deep,
   M2 to M6), computed from the released abstract by
   ``scripts/band_free.py``, through every route of the ECO: the SU's
   incremental route left 87 violations, obstructions against the
   released pins and wires that abut them (end-of-line keep-outs and
   spacing).
3. The same rectangles kept 0.05 um off every released shape: 39
   violations left in the SU's route, against the pins of touched nets
   (``cfg_rdata``, ``scan_out[3]``, ``scan_in[0]``, ``clk``), and the grade
   STU's extraction refused its layout.

The obstruction stays in the stage, off by default (``INJ_BAND=1`` turns it
on). Round B ran without it. A fourth attempt would let the top's ECO read
the ECO'd abstracts and route again the few top nets that cross the new
shapes, or route only the one scan-end net with the band obstructed. The
items stay in ``signoff/pending``.

Run 034 found the cause (the abstract writer merges the new wire with the
shapes beside the gap) and closed the item by the first of these; the
free-space obstruction and ``scripts/band_free.py`` were removed there.

4. Project checks
=================

``make checks-base-inj``, ``checks-east-inj`` and ``checks-fast-inj``
(``CHECK_STAGE_FILE=final``) ran on round B's layouts and sign-off reports,
19:25 to 19:29, and passed every check:

======================  ==============================  ==============================  ==============================
Check                   ``base``                        ``east``                        ``fast``
======================  ==============================  ==============================  ==============================
Scan shift              25 chains, 17,954 flops,        25 chains, 17,954 flops,        25 chains, 17,954 flops,
                        longest 845                     longest 845                     longest 845
Four-state reset        RTL and routed netlists         RTL and routed netlists         RTL and routed netlists
SLVT share              18.5%, 5.1% and 11.5%           18.5%, 6.4% and 9.2%            25.7%, 2.5% and 14.4%
Floorplan               SU 56.2%, STU 51.6%             SU 56.2%, STU 56.1%             SU 56.4%, STU 52.0%
IR sum per rail         0.84% VDD, 0.90% VSS            1.04% VDD, 1.09% VSS            1.06% VDD, 1.01% VSS
Flat timing, SS         setup +35.5 ps, hold +17.3 ps   setup +34.7 ps, hold +18.4 ps   setup +9.2 ps, hold +15.0 ps
Flat timing, FF hold    +7.8 ps                         +1.7 ps                         +8.9 ps
Die pins                781 equal to the release        781 equal to the release        781 equal to the release
Revision match          n/a                             SU layouts and pins as the      n/a
                                                        base's (both ECO'd)
======================  ==============================  ==============================  ==============================

The east product's flat hold at FF falls from +2.2 ps (release 1.1) to
+1.7 ps: it passes, but is the thinnest margin of the three products.

5. Not done
===========

* The release 1.2 run: with the misses above open, ``--release`` cannot
  pass, and the session had no room for its 2.5 hours.
* ``make signoff`` now runs sixteen configurations at ``SIGNOFF_JOBS=3``;
  its time from a clean checkout is not measured.
* The released layouts repeat only at ``NUM_THREADS=8``: the stages' stamps
  hold the thread count, and a build at 7 threads started to rebuild the
  base SU and STU; it was stopped and the build run again at 8, after which
  both matched the committed checksums.
