.. ----------------------------------------------------------------------------
.. 034_injection_band_and_proof.rst : the ECO'd tops' band markers, the STU proof
.. ----------------------------------------------------------------------------

=====================================================================================
Run 034: the ECO'd tops' band markers, the STUs' proof, and a clean-checkout sign-off
=====================================================================================

Run 033 left three items of error injection open: 7 and 4 M5 markers where
the base and east tops' wires meet the ECO'd SU's edge band, the STUs'
``equiv`` with 242 next states undecided, and the tops' ``levels`` on it.
This run gives the cause of the markers and the fix that removes them, a
third attempt at the proof and the check that stands in for it, and one
``make signoff`` of all sixteen configurations from a clean checkout.
Times are UTC on 2026-12-22.

1. Top markers at the ECO'd SU's edge band (closed)
===================================================

1.1 Cause
---------

The tops route against an abstract of each partition that keeps the
partition's own shapes in a 1 um band along its edges and closes the rest
(``flow/fst_top/abstract_lef.tcl``). The abstract writer merges shapes that
lie close together before it writes them. The released SU's band had a gap
on M5 from x 45.672 to 47.088 um along its south edge, with no shape in it,
and the base and east tops ran M5 wires through it. The ECO'd SU routes the
new scan-end net of chain 3 (``inject_flip_q[7]`` to the ``scan_out[3]``
output buffer) on M5 at x 46.224 to 46.248 um from y 0.19 um, between those
top wires, and 0.024 um from the nearest, which is legal against the real
wires. The writer merged the new wire with the shapes on both sides of the
gap (0.54 and 0.83 um away), so the new abstract obstructs M5 over the
whole gap from y 0.181 um, under the top's wires: sign-off reads the top
against the abstract and marks them. ``scripts/abstract_diff.py`` finds
exactly this addition: three rectangles on M5 over that gap, in the base
and east SU abstracts, and nothing on a routing or cut layer in any STU or
in the grade's partitions.

1.2 Attempts
------------

4. **The released tops' wires as obstructions in the partitions' ECO.**
   ``flow/fst_top/band_used.tcl`` reads each released routed top and writes
   every wire and via shape of the top over each instance of a partition on
   its routing layers (M1 to M6), less the partition's pins grown by the
   layer's spacing, in the partition's coordinates: 9,358 shapes over the
   four SUs of the base top and 8,414 of the east top, 302 over the base
   STU, 434 over the east STU, 9,341 and 311 over the grade's. The
   partition's ECO obstructs them through every incremental route. All
   five partition ECOs routed to 0 markers with them, at the same setup and
   hold as run 033 round B. The top markers stayed: 7 and 4, at the same
   places (``--only routing`` on these layouts), since the new wire lies
   between the top's wires, not on them (section 1.1).
5. **The top's ECO routes again the top nets that meet the abstract's
   addition.** The top's ECO (``flow/fst_top/eco.tcl``) reads what
   ``scripts/abstract_diff.py`` found for its product, puts it as a routing
   obstruction over every instance of the partition, and marks each top net
   with a wire or via on that layer within 0.1 um of it as touched, so that
   its wire is destroyed and routed again with the ECO's other nets. The
   obstructions stand through the routed repair and the final check and go
   before the database is saved. The base top routed 5 nets again
   (``_02629_``, ``net760``, ``net11405``, ``net16350``, ``net19933``) over
   12 obstructions (three over each SU), the east top 3 (``scan_out[8]``,
   ``net11039``, ``net14869``), the grade top none. Each top's router ended
   with 0 markers. Sign-off's routing check (``--only routing``) passed every rule at both tops, and reported only that nothing
   failed under the two pending rows, which were then removed.

Attempt 4 stays in the partitions' stage (``INJ_BAND ?= 1``): it keeps new
partition wires off the tops' wires themselves, and cost no marker and no
slack. The free-space obstruction of run 033 (attempts 2 and 3) and its
script are removed. The pin files of the three ECO'd tops are unchanged.

2. STU equivalence (open, tool)
===============================

Sign-off's ``equiv`` compares each ECO'd STU netlist with the new RTL's
synthesis. The ECO keeps the released SECDED decode, whose XOR trees the
new synthesis built in another form; the proof leaves the next states of
``read_data_q`` (both lanes) undecided at its time-out and finds no
difference.

3. **Patience 16** (``--only equiv`` on ``fst_stu_inj`` with a temporary
   copy of its configuration, 20:59 to 21:59, beside the other work): after
   3,610 s, the same 59 of 2,004 next states undecided as with patience 4
   in run 033 (36 minutes), against 242 at the default. The proof's last
   stage ran on one core for the whole hour. The temporary configuration is
   not kept.

The undecided points are taken as a limit of the tool: the row's reason in
``signoff/pending`` starts with ``tool:``. The smallest own check stands
in: ``make inj-equiv-stu INJ_PRODUCT=PRODUCT`` proves each product's ECO'd
STU netlist (scan outputs taken off, ``scan_en`` held at 0) equal to the new
RTL of that product by the equivalence checker, guided by the synthesis
stages of the new RTL (``make equiv-netlist`` in the product's patched
copy). It runs in ``checks-PRODUCT-inj``. ``make inj-equiv-selftest`` holds
the released STU netlist, which lacks injection, to the same RTL and must
end as a difference. Results, each step with its reference from the RTL,
while the clean-checkout run of section 3 took the other cores:

======================  ==============================  ========
Netlist                 Verdict                         Time
======================  ==============================  ========
``fst_stu`` ECO'd       EQUIVALENT (exit 0)             14 s
``fst_stu`` east ECO'd  EQUIVALENT (exit 0)             12 s
``fst_stu`` fast ECO'd  EQUIVALENT (exit 0)             10 s
``fst_stu`` released    NOT-EQUIVALENT (exit 1), 73     28 s (idle)
                        points on the injection
                        registers without partner
======================  ==============================  ========

The proof's own last problem, a miter of 3,145 inputs, 1,969 outputs and
10,152 AND gates left in its folder, was also read once by ABC's ``iprove``,
which found every output constant 0 in 15 s; that observation is only
evidence that the points are equal and provable, and no check rests on it.
``rtl`` passes at every STU. The tops' ``levels`` rows follow from the STU
row and also start with ``tool:``.

3. Clean-checkout sign-off
==========================

One ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 5"`` with ``SIGNOFF_RECORD``
naming the eight ``_inj`` levels, from a clean clone of commit 39183ae with
``build/`` linked to an empty folder and an empty ``HOME``, without the
release bars, which the two ``tool:`` rows would fail. It rebuilt release
1.1's three products and ran the ECO stages from 21:48 to 22:14 (25
minutes), then signed off all sixteen configurations three at a time
(``-j 5`` each) from 22:14 to 02:11, then ran the project's checks of the
six products until 02:19 (the whole run took 4 hours 31 minutes and ended with status 0, every project check passed). The eight release 1.1 levels compared their
figures with ``runs/signoff.csv`` and gave release 1.1's figures; the
``_inj`` levels wrote theirs there.

Sign-off, worst setup at SS and hold at FF over both modes, and, at the
ECO'd levels, sign-off's frozen figures (cells added and removed; none moved
or resized at any level):

======================  ========  ========  ======  =============  ==========
Level                   Verdict   Setup     Hold    Added/removed  Rerouted
                                  (ps)      (ps)                   nets
======================  ========  ========  ======  =============  ==========
``fst_su``              PASS      +35.5     +8.4    n/a            n/a
``fst_stu``             PASS      +62.4     +8.8    n/a            n/a
``fst_top``             PASS      +108.6    +7.8    n/a            n/a
``fst_stu_east``        PASS      +62.8     +10.1   n/a            n/a
``fst_top_east``        PASS      +68.2     +4.8    n/a            n/a
``fst_su_fast``         PASS      +38.8     +9.2    n/a            n/a
``fst_stu_fast``        PASS      +31.4     +9.5    n/a            n/a
``fst_top_fast``        PASS      +28.8     +8.9    n/a            n/a
``fst_su_inj``          PASS      +35.5     +8.0    345 / 240      1,051
``fst_stu_inj``         OPEN      +62.2     +9.0    571 / 434      1,662
``fst_top_inj``         OPEN      +108.2    +7.8    56 / 45        2,213
``fst_stu_east_inj``    OPEN      +46.9     +9.8    550 / 426      1,634
``fst_top_east_inj``    OPEN      +61.0     +4.6    82 / 41        1,883
``fst_su_fast_inj``     PASS      +31.6     +9.2    368 / 272      1,130
``fst_stu_fast_inj``    OPEN      +32.1     +9.8    570 / 436      1,666
``fst_top_fast_inj``    OPEN      +9.4      +8.9    95 / 64        2,178
======================  ========  ========  ======  =============  ==========

Each STU with injection is OPEN on its ``equiv`` row alone (section 2), and
passed its 28 other checks, ``frozen``, ``rtl`` and ``rebuilt`` included.
Each ECO'd top is OPEN on its ``levels`` row alone, which reads its STU's
open report, and passed its 29 other checks: ``routing`` passes at all three
(the markers of run 033 are gone), ``frozen`` with 0 cells moved or resized,
``rebuilt`` with the released checksums and the committed pin files. The
base and east tops' rerouted nets include the 5 and 3 nets of section 1.2.
Against run 033 round B, setup moved by +0.7 ps (base top) and +0.2 ps
(east top), and the east top's hold from +4.9 to +4.6 ps.

4. Project checks
=================

The same ``make signoff`` ran the project's checks of all six products,
and every one passed. The three release 1.1 products gave release 1.1's
figures (flat FF hold +7.7, +2.2 and +8.9 ps). The products with injection:

======================  ==============================  ==============================  ==============================
Check                   ``base``                        ``east``                        ``fast``
======================  ==============================  ==============================  ==============================
Scan shift              25 chains, 17,954 flops,        25 chains, 17,954 flops,        25 chains, 17,954 flops,
                        longest 845                     longest 845                     longest 845
SLVT share              18.5%, 5.1% and 11.5%           18.5%, 6.4% and 9.2%            25.7%, 2.5% and 14.4%
Floorplan               SU 56.2%, STU 51.6%             SU 56.2%, STU 56.1%             SU 56.4%, STU 52.0%
IR sum per rail         0.84% VDD, 0.90% VSS            1.04% VDD, 1.09% VSS            1.06% VDD, 1.01% VSS
Flat timing, SS         setup +35.5 ps, hold +17.3 ps   setup +28.4 ps, hold +18.4 ps   setup +9.2 ps, hold +15.0 ps
Flat timing, FF hold    +7.8 ps                         +1.8 ps                         +8.9 ps
Die pins                781 equal to the release        781 equal to the release        781 equal to the release
STU equivalence         EQUIVALENT; self-test found     EQUIVALENT                      EQUIVALENT
                        the released netlist different
Revision match          n/a                             SU layouts and pins as the      n/a
                                                        base's (both ECO'd)
======================  ==============================  ==============================  ==============================

The east product's flat setup fell from +34.7 ps (run 033) to +28.4 ps with
the rerouted top nets, and its flat hold at FF, +1.8 ps, stays the thinnest
margin of the three.

5. Not done
===========

* Release 1.2: ``--release`` fails on the two ``tool:`` rows, so the run
  above is without the release bars, and no commit is marked release 1.2.
* The sixteen levels were signed off three at a time, not one at a time,
  as the release run is meant to.
* No other form of the decode's proof was tried in sign-off, such as a
  synthesis of the new RTL that keeps the released decode's structure.

6. Sign-off verdicts (excerpt)
==============================

The last line of each sign-off log of section 3::

    SIGNOFF PASS fst_su: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS fst_stu_east: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_east: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS fst_su_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_stu_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fst_top_fast: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS fst_su_inj: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN fst_stu_inj (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN fst_top_inj (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record
    SIGNOFF OPEN fst_stu_east_inj (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN fst_top_east_inj (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record
    SIGNOFF PASS fst_su_fast_inj: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN fst_stu_fast_inj (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record
    SIGNOFF OPEN fst_top_fast_inj (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record
