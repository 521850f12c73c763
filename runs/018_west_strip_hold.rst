.. ----------------------------------------------------------------------------
.. 018_west_strip_hold.rst : the top's hold repair and the west strip
.. ----------------------------------------------------------------------------

==================================================
Run 018: the top's hold repair and the west strip
==================================================

Run 014 left the top's west strip carrying about 4,900 hold buffers, five to
nine on each request input, and eight to eleven nets detouring 212 to 286 um
round the strip. The inputs then met hold by 107 to 247 ps at FF on the
routed layout. This run found where the padding came from, removed it at its
cause, and tried two ways of moving the register bank and the result
alignment out of the strip. Every layout here was built by ``make top-gds
PARTITIONS_BUILT=1 NUM_THREADS=8`` on the partitions of runs 014 and 016.

1. Cause
========

The port budgets count from a register near the mean clock arrival
(``g_su_result[1].index_align_q[0]``), and the request registers sit behind
their clock gates at the far west end of the tree. The table below gives the
clock of ``g_request[0].operand_q[0]`` against that reference at FF, from the
three estimates that the flow repairs on, on the same clock tree.

=================================  =========  =============  ==========
Estimate                           Reference  Request reg.   Difference
=================================  =========  =============  ==========
After the tree (placement, M5)     228.2 ps   269.7 ps       41.5 ps
Global routes                      258.6 ps   344.5 ps       86.0 ps
Routed and extracted               206.3 ps   242.5 ps       36.2 ps
=================================  =========  =============  ==========

The clock gate itself is not the cause (23 ps on the extracted layout, 26 ps
on the global routes). The global routes' parasitics slow every trunk wire
of the tree: the wire from ``clkbuf_1_0__f_clk`` to ``clkbuf_2_1_0_clk``
takes 44.0 ps there and 18.0 ps once extracted, and the mean register
arrival at FF reads 308.6 ps on global routes against 228.8 ps extracted.
The far branch to the strip gathers most of that. The hold repair on global
routes therefore found 585 endpoints failing by up to 66 ps and inserted
2,707 hold buffers, almost all on request inputs, which the routed tree does
not need.

2. Fix
======

Hold is no longer repaired on the global routes. It is repaired after the
tree, on the placement estimate with clock wires on M5, which reads the
request registers 5 ps later than extraction, and again on the extracted
routed layout by the routed repair step, which inserted 175 hold buffers.

=========================================  ==================  ==================
Figure                                     Before (run 017)    After
=========================================  ==================  ==================
Top cells, routed                          24,705              22,185
Hold buffers in the west strip             3,196               1,505
Cell area in the west strip                1,067 um2 (36%)     926 um2 (31%)
Nets from the strip detouring (1)          4                   0
Router markers after the fill step         0                   0
Setup WNS, flow's extraction, SS           +27.1 ps            +91.5 ps
Hold WNS, flow's extraction, FF            +10.0 ps            +10.1 ps
Setup slack at sign-off, SS                +21.2 ps            +108.6 ps
Hold slack at sign-off, FF                 +9.6 ps             +7.8 ps
Port register skew at sign-off             31.3 ps             32.5 ps
=========================================  ==================  ==================

(1) Nets with a pin in the strip whose routed wire exceeds three times their
pin spread plus 100 um. Before: ``net7998``, ``net8044``, ``net10932`` and
``net16808``, 265 to 287 um of wire for 28 to 29 um of spread.

The sign-off figures are from ``signoff run --only timing`` on this layout.
Sign-off's extraction read setup 17 ps better than the flow's here, and
17 ps worse in run 016. The routed setup repair keeps its 25 ps aim, which
covers that spread.

3. Regions for the register bank and the result alignment
=========================================================

Two ways of moving the register bank and the result alignment out of the
strip were tried on top of the fix and judged at global route.

- Regions sized to their cells at 50% density, the register bank (1,186
  named cells, 429 um2) at the vertical channel's south end and the result
  alignment (904 cells, 328 um2) at its north end. Legal placement keeps
  every other cell out of a region, so they must be that small. The strip
  fell only from 23% to 21% of its area, since the placer keeps the banks'
  unnamed gates near their inputs, and the global routes read setup
  -253.0 ps with 400 failing endpoints, mostly the bank's per-table counters
  (``u_regs.g_table``), which take the tables' status from the horizontal
  channel. A first try with regions over both strips and channel halves left
  36,039 sites too few for the other cells and stopped in legal placement.
- The strip held to 25% density during global placement, as the horizontal
  channel is held to 20%. The placer then moved two thirds of the bank's and
  the alignment's strip cells out by itself (strip 9% of its area, global
  routes +45.3 ps against +16.3 ps), but the alignment crowded the north
  strip, 16 result pins there were walled in, and detailed routing ended with
  3,852 markers.

Neither is adopted. The strip's load came mostly from the hold buffers, and
with them gone the strip routes clean with no detour, so the register bank
and the result alignment stay where the placer puts them.

4. Not checked
==============

- Only ``--only timing`` of sign-off ran on this layout here. The whole run
  is part of the clean-checkout ``make signoff`` run that follows.
- The regions and the strip density were judged at global route and at
  detailed route respectively, not carried to sign-off.
