.. ----------------------------------------------------------------------------
.. 030_fast_top_eco.rst : ECO stage for the grade top's DRC marker
.. ----------------------------------------------------------------------------

===================================================
Run 030: ECO stage for the grade top's DRC marker
===================================================

Run 029 left the grade top with one sign-off DRC marker, V0.M1.AUX.3 at
(3.97, 124.34) um, on pin A2 of ``_12179_`` (OAI21x1 in the west strip,
net ``_06972_``). This run found a reroute that removes it, made it a stage
of the grade top's flow, and judged the result with sign-off's DRC.

1. Cause
========

Pin A2 of the OAI21x1 is a horizontal M1 bar 18 nm tall over the cell's V0,
joined to an upright part on its east side. The cell is placed flipped
(FN), so the V0 lies at x 3.963 to 3.981 um and y 124.327 to 124.345 um. The
router did not land on the pin. It put a via to M2 at (3.969, 124.317) um,
just below the bar, and ran an 18 nm M1 jog from it up across the bar at
x 3.960 to 3.978 um, with two 7 nm patches beside it. Over the V0 the M1 is
then a cross of the bar and the jog, 21 nm wide where the deck wants the
V0's own 18 nm. The router's own rules have no such check, so its report
was clean.

2. Trials
=========

Each trial read the routed grade top of run 028 (commit ea96bd3), destroyed
the wires of a set of nets inside an incremental global route, and ran the
detailed router again, in a scratch folder. The pin's wiring was then read
back from the database.

=====  =======================================  ==========  ==================================
Trial  Nets routed again                        Router      Pin A2 of ``_12179_``
=====  =======================================  ==========  ==================================
1      ``_06972_`` alone                        1 open      jog kept
2      211 nets of the cells in 9 x 7 um        clean       jog kept, one patch
3      four nets of ``_12179_``                 3 opens     via on the upright part
4      the cell flipped to N                    10 markers  cell moved onto its neighbour
5      four nets of the cell and 207 near it    clean       jog kept
6      four nets of the cell and 58 near it     clean       jog kept
7      10 nets of ``_12179_``, ``_12178_``,     clean       via on the upright part, no jog
       ``_12177_``
=====  =======================================  ==========  ==================================

Trial 4 was stopped as a method: setting the orientation on the placed
instance moved its origin, and the cell came to overlap ``_12178_``. Rerouting
a wide area gave the router room, but it chose the same access to the pin.
Only the nets of the cell and of its two row neighbours on ``_06972_``
(``_12178_`` OR3x1 and ``_12177_`` AO331x1), which share the tracks over the
pin, let it reach the pin on its upright part.

3. The ECO stage
================

``eco/fast/top_eco.patch`` makes trial 7 a stage of the grade top's flow.
The fill step now writes ``filled.odb``, and a new ``eco`` step reads it,
routes the nets of the three cells again, checks the placement and the
router's rules, and writes the final database, DEF, netlist and parasitics.
A cell that is missing from the layout stops the step, since the ECO is
then stale. The 1.0 GHz revisions do not use it.

In the run-028 clone, pulled to commit 369215e, ``make fast-top
NUM_THREADS=8`` then redid the top's global route, detailed route, fill and
ECO steps. The detailed route came out bit for bit as in run 028
(``route_detail.odb`` has the same checksum), so the ECO meets the same
layout. At 8 threads the router again reached A2 by a via at
(4.013, 124.353) um, on the upright part, and left no marker::

    ECO nets routed again: 10
    [INFO DRT-0199]   Number of violations = 0.
    final slow: setup WNS 29.5 TNS 0.0, hold WNS 18.2 TNS 0.0
    final fast: setup WNS 168.8 TNS 0.0, hold WNS 10.1 TNS 0.0

The router reworked 198 nets in all: 58 within 15 um of the pin, and 140
across the die, which its closing passes touched again. Timing moved by
0.1 ps at most against the detailed route.

4. Sign-off DRC
===============

On that layout, with an empty ``HOME``, from 23:31 to 00:06 UTC::

    signoff run signoff/fst_top_fast.toml --only drc --out <scratch folder>

    FAIL  drc          3 of 4 items passed, 1840 s
            fail pending/*: nothing fails under the pending row fst_top_fast:drc: remove the row
            note: the deck ran on 131 of the die's 651 windows; --seed draws others

The deck ran 258 rules on the same 131 windows as in run 029, the marker's
window among them, and judged no marker (``drc_violations`` 0). The GDS
holds every wire, via, pin and cell of the database. The one failing item
is the pending row itself, which is therefore removed from
``signoff/pending``.

5. Not checked here
===================

Only the drc check of sign-off ran on this layout, and only on the 131
windows of its default draw. The other checks of the grade top, and the
project checks on the rerouted layout, run in the release run that follows.
The ECO names its cells, so a change that renames them stops the step
rather than passing over the pin.
