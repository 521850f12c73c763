.. ----------------------------------------------------------------------------
.. 014_outline_resize.rst : partition outlines sized to their targets
.. ----------------------------------------------------------------------------

===================================================
Run 014: partition outlines sized to their targets
===================================================

The first outline (SU 77.004 um, STU 49.194 um wide) came from the cell
estimates. Routed, the SU filled 53% of it and the STU 43%, against targets
of 56% and 52% (runs 007 and 012). Both widths were derived again from the
routed area A and height H as A / (U x H) and rounded to 16 sites, a step
that is also a whole number of M5 tracks, so that every track alignment of
the macro columns and the mirrored copies holds. The heights are set by the
macro columns and did not change. The top's die narrows by the same
amounts, from 227.2 to 209.92 um.

1. Partitions
=============

=========  ===================  ===================  ================
Level      Routed area (um2)    Width before (um)    Width after (um)
=========  ===================  ===================  ================
fst_su     5,506                77.004               72.684
fst_stu    6,258                49.194               40.554
=========  ===================  ===================  ================

Both units were taken through every stage again with
``make views NUM_THREADS=8`` and judged by whole sign-off runs with
``--record``, one after the other. Both passed:

::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  drc          3 of 3 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1027 s
    SIGNOFF PASS fst_su: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  ir           2 of 2 items passed, 514 s
    SIGNOFF PASS fst_stu: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The SU lines above are from its first run on the new outline. It was run
again after its pins were spread (section 2) and passed again, with the
figures below, which ``runs/signoff.csv`` holds.

==============================  ============  ============  ============  ============
Figure                          fst_su        fst_su        fst_stu       fst_stu
                                run 012       run 014       run 012       run 014
==============================  ============  ============  ============  ============
Utilization, routed (floorplan  53.0%         56.3%         42.5%         51.4%
check)
Setup slack at SS (ps)          +43.4         +45.2         +42.2         +55.2
Hold slack at FF (ps)           +8.6          +7.8          +9.9          +9.4
Clock latency (ps)              198           213           214           214
Placed cells                    21,414        21,884        11,873        11,782
IR drop                         0.28%         0.40%         0.33%         0.59%
Router markers                  0             0             0             0
==============================  ============  ============  ============  ============

The drop rises with the power density but stays under the partitions' 1.0%.
Utilization is 53.6% (SU) and 50.3% (STU) after legal placement and 52.8%
and 49.9% after global placement. The growth of about three points from
global placement to the routed layout is the clock tree and the repair
buffers, so CI now judges utilization on the legal placement, which holds
the repair buffers.

2. SU pins
==========

The top was then placed and routed on the new views. Detailed routing did
not converge and left 3,112 markers, 2,278 of them in the horizontal channel
at x 20 to 30 um:

::

    [WARNING DRT-9910] 1774 violations are left after 7 rounds; this call does not close the route.
      48 at ( 21.40 144.00 ) - ( 23.03 145.42 ): more nets than tracks
      39 at ( 21.66 148.48 ) - ( 22.96 149.74 ): more nets than tracks
    [ERROR RCX-0577] 1071 faults of the layout; no parasitics are kept.

The SU's pins are placed at least two M5 tracks apart within x 12 to 59.68 um,
and the pin placer put them next to the logic that they serve, 42 of the
241 within the first 4 um. At the top that end of both west SUs faces the
mouth of the channel, where every request bus enters. At three tracks apart
the pins spread evenly over x 12 to 44 um (25 to 28 pins every 4 um). The
SU's slack and markers did not change (section 1).

3. Top routing
==============

On the spread pins the top's global route kept an overflow of 11 and
detailed routing left 62 markers, 29 of them shorts between nets, which stop
extraction in the fill step:

::

    [WARNING DRT-9910] 43 violations are left after 5 rounds; this layout does not close.
      6 at ( 105.06 152.64 ) - ( 105.78 154.06 ): more nets than tracks
      3 at ( 42.98 143.41 ) - ( 43.07 143.51 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 29 faults of the layout; no parasitics are kept.

The markers lie in two places. Most are in a column at x 105 um across the
channel, where buffer chains of the request and register buses pass the
top's M5 strap pair (x 105.35 and 105.55 um) and an M7 pair beside it. The
nets there were buffer-to-buffer hops of the channel's logic: the top's cells
filled 35 to 45% of the channel's rows, against 21 to 32% elsewhere, and
1,015 register-bank flops and 632 result-alignment flops stood partly in the
channel. The others are the M5 pins of the two SUs mirrored about the x axis,
as in run 010.

The fixes, in the order tried:

- one empty site on each side of every top cell (placement padding): the
  markers fell to 43 but the detailed route lengthened one register-bank
  path by 240 ps (setup -100.4 ps),
- a density limit of 20% in the channel during global placement, so that
  the channel keeps its rows for the request buses and the other logic moves
  to the strips and the vertical channel, and a reroute of every net that a
  marker joins to another net, for up to four rounds, in the fill step.

The outcome of the last two is in section 4.

4. Results of the top runs
==========================

Each run below was built by ``make top-gds PARTITIONS_BUILT=1`` on the
partition views of the row's SU and STU. Setup is at SS and hold at FF, from
the flow's own extraction after the fill step, or after detailed routing
where the fill step stopped.

==========================================  ============  ========  ========  ==========
Top run                                     Setup WNS ps  Hold ps   Markers   Reached
==========================================  ============  ========  ========  ==========
SU pins two tracks apart                    +58.6         -13.8     3,112     fill failed
SU pins three tracks apart                  +13.9         +10.1     62        fill failed
and placement padding                       -100.4        +10.1     43        fill failed
and channel density 20%                     -63.1         +4.5      22        GDS
channel density 20% without padding         -102.6        +6.3      n/a       GDS
and SU pins 0.24 um deep                    -95.1         +8.4      6         GDS
and STU pins 0.24 um deep (run 015)         -115.3        +10.1     3         GDS
==========================================  ============  ========  ========  ==========

The reroute of marked nets made things worse where the markers stood in a
crowded place (30, 68 and 83 nets in three rounds on the padded run) and
found nothing to do once the channel was cleared. The last row is the
committed flow, and its layout was judged by a whole sign-off run (run 015).

Each remaining setup miss is a single net that detailed routing leads far
round: the global route of the same layout met setup by 43 to 52 ps. On the
committed layout 11 nets carry between 212 and 272 um of wire for 27 to
82 um of pin spread. They all start in the west strip near y = 150 um, and
climb to the north strip and back, because the strip's vertical tracks are
taken. The strip holds 2,821 hold buffers of the request inputs, 382
register-bank flops and 213 result-alignment flops beside the request
registers. Routing the 11 nets again with a length bound left 13 such nets,
so the cause is the strip's load and not the router's order.

A last run put the register bank into the vertical channel's south half and
the south strip, and the result alignment into the north half and the north
strip, as groups of their named cells. It was stopped after the clock tree:
setup -376.5 ps and a global route overflow of 362,644, because the groups'
cells then stood far denser than the placement density allows. It is not
adopted.

5. Next
=======

The hold buffers of the request inputs are the west strip's main load. The
port budgets count from a register near the mean clock arrival, and the
request registers behind their clock gates are clocked about 34 ps after it
at FF, so each input needs two or three hold buffers. Each repair stage
found those paths failing again on its own estimate (hold -51.3 ps and TNS
-8,271 ps after the tree, -37.8 ps and -6,468 ps on the global routes before
repair) and padded them again, so that an input bit carries five to nine
hold buffers and meets hold by 107 to 247 ps at FF on the final layout (for
example ``req_su_index[3]`` and ``req_su_operand[59]``). A run without the hold repair after the tree was tried on the same
placement: on the global routes the inputs' hold then read -112.0 ps at SS
and -101.9 ps at FF (TNS -23,810 ps), and the repair there inserted 4,402
hold buffers, against 4,931 in both stages of the committed flow. The
padding therefore follows the global routes' estimate of the clock skew
between the reference register and the gated request registers, which the
routed and extracted tree does not bear out, and not only the number of
stages. It was stopped there and not adopted. The next steps are:

- find why the global routes' estimate slows the gated branches: on the
  committed layout at FF, the clock of ``g_request[0].index_q[3]`` arrives
  83 ps after the port reference on global routes (its ICG alone 66 ps) and
  34 ps after it once extracted (the ICG 35 ps). Then repair the inputs'
  hold on the routed layout, and judge the west strip's load at global
  route,
- then move the register bank and the result alignment out of the west
  strip with regions sized to their cells,
- and clear the STU's last short on M5 at the top (y 150.43 um), where the
  router reaches a west pin beside the STU's own M5 strap.
