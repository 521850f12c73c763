.. ----------------------------------------------------------------------------
.. floorplan.rst : top-level floorplan, grid and scan
.. ----------------------------------------------------------------------------

=================================
Top level: floorplan
=================================

The top level (``fst_top``) holds the four stateful units and the statistics
unit as hardened blocks, and places its own logic in the strips and channels
between them: request input registers in the west, alignment and result
registers in the channels and the north strip, the APB bridge and test logic
in the south, and the 16 ``qm_report`` port buffers in a narrow column east of
the STU. The layout scripts are under ``flow/fst_top/``, with their values in
``flow/fst_top/settings.tcl``, and ``make top-place`` runs them.

.. image:: images/fst_top.png
   :width: 320

1. Die and regions
==================

The die is 209.92 x 299.0 um. The partitions are placed by query on their
master names, and the strips and channels take the space that is left. The
regions from west to east are given below, in um.

==================  ==========  ==========  ======  ===============================
Region              x from      x to        Width   Contents
==================  ==========  ==========  ======  ===============================
West strip          0.000       10.032      10.032  request input registers
SU west column      10.032      82.716      72.684  ``u_su0`` (north), ``u_su2``
Vertical channel    82.716      92.700      9.984   clock and reset trunk, APB side
SU east column      92.700      165.384     72.684  ``u_su1`` (north), ``u_su3``
SU to STU gap       165.384     167.366     1.982   supply only, no rows
STU                 167.366     207.920     40.554  ``u_stu``
East column         207.920     209.920     2.000   ``qm_report`` buffers and taps
==================  ==========  ==========  ======  ===============================

The regions from south to north are given below, in um.

==================  ==========  ==========  =======  ================================
Region              y from      y to        Height   Contents
==================  ==========  ==========  =======  ================================
South strip         0.000       7.430       7.430    APB, clock, reset and scan ports
SU south row        7.430       143.510     136.080  ``u_su2``, ``u_su3``
Horizontal channel  143.510     155.490     11.980   request buses to all partitions
SU north row        155.490     291.570     136.080  ``u_su0``, ``u_su1``
North strip         291.570     299.000     7.430    result output registers
==================  ==========  ==========  =======  ================================

The horizontal channel is what the strips and the two SU rows leave:
299.0 - 2 x 7.43 - 2 x 136.08 = 11.98 um. The strips give up 0.57 um each
to the channel, because at 10.84 um the channel could not carry the
request, register and result buses that meet there (section 7.1). The west
column starts at the west strip's 10 um and the east column 10 um further
east. Both are moved onto the M5 track grid, because the SU pins are M5
stubs on its south edge, which takes 32 nm off the vertical channel and
18 nm off the SU to STU gap. Every channel and strip is at most 12 um wide,
the widest being the horizontal channel.

2. Partitions
=============

The four ``fst_su`` instances are sorted by name and take the quadrants in
the order north-west, north-east, south-west, south-east. Their orientations
turn every SU pin edge towards the horizontal channel and every SU clock pin,
which sits at the south-east end of the SU's pin edge, towards the die centre.
The STU spans the die's height on the east. The placements are given below.

==========  =========  ===========  ======  ===========================
Instance    Master     Quadrant     Orient  Lower left (um)
==========  =========  ===========  ======  ===========================
``u_su0``   fst_su     north-west   R0      (10.032, 155.490)
``u_su1``   fst_su     north-east   MY      (92.700, 155.490)
``u_su2``   fst_su     south-west   MX      (10.032, 7.430)
``u_su3``   fst_su     south-east   R180    (92.700, 7.430)
``u_stu``   fst_stu    east         R0      (167.366, 0.048)
==========  =========  ===========  ======  ===========================

The STU is 298.89 um high and stands 0.048 um above the die's south edge,
one M4 pitch, so that its M4 pins lie on the top's M4 tracks. The SU is an
even number of rows high, so its mirrored copies keep their rail order.

Each partition is represented by its routed hand-off views: a timing view
for each corner, written one corner a session from the partition's
constraints without their ``set_driving_cell`` lines, and its GDS. The
abstract is written again from the routed database. It keeps the
partition's own shapes within 1 um of each edge and blocks M1 to M6 inside
that margin, because the hand-off abstract blocks every layer over the
whole block, pins included, and no wire could then reach a pin without
touching the obstruction. ``make top-abstract`` copies the views and writes
the abstracts, so that the top keeps one consistent set while the
partitions are rebuilt. ``ABSTRACT_STAGE=placed`` or ``pins`` writes both
from an earlier database instead.

3. Rows, taps and keep-outs
===========================

Rows exist only where the top's own logic goes: the west strip, both
channels, the north and south strips and the east column. Rows are cut
0.54 um (10 sites, 2 rows) short of every partition, and the rows of the SU
to STU gap are removed. A hard placement blockage covers each partition and
the same margin. Tap cells (``TAPCELL_ASAP7_75t_L``) end every row and stand
about 25 um apart in it, and the east column's rows of 1.404 um each hold
their two end taps and room for one buffer.

4. Pins
=======

The die pins are found by their port names and placed on their edges in the
order given below. The request pins are centred on the horizontal channel two
tracks apart (0.096 um). The result pins are centred on the vertical channel
but spread at 0.576 um, so that each SU's results lie above its own column:
slice i of ``res_su_*`` belongs to the i-th SU by name, and slices 0 and 2
(west column) come first, then the shared result ports, then slices 1 and 3
(east column). The south pins are packed around ``clk``, except the STU's
scan ports, which sit at the east end next to the STU because its scan pins
lie at mid-height. The north and south pins all lie west of the STU, clear of
the strip that the later revision removes. The spans below are those of the
routed top's pin file (``handoff/fst_top.base.pins.csv``).

=======  ===================================  =====  ======  =======================
Edge     Ports                                Count  Layer   Span (um)
=======  ===================================  =====  ======  =======================
West     ``req_*``, by name and bit           353    M4      y 132.6 to 166.4
North    ``res_*``, by SU column              275    M5      x 8.8 to 166.6
East     ``qm_report[15:0]``                  16     M4      each facing ``qm_out``
South    ``clk``                              1      M5      x 87.7
South    ``presetn``, ``pclk``, ``apb_*``     83     M5      x 79.7 to 87.6
South    ``rst_n``, ``scan_en``,              45     M5      x 87.8 to 92.0
         ``test_mode``, ``scan_in``,
         ``scan_out`` of SUs and top
South    ``scan_in``, ``scan_out`` [19:16]    8      M5      x 164.6 to 165.3
=======  ===================================  =====  ======  =======================

Each ``qm_report[i]`` is placed at the height of the STU pin ``qm_out[i]``
that drives it, so the path crosses the 2 um column straight through its
buffer. The bits rise from bit 0 at the south when the STU places its
``qm_out`` pins in that order, which the floorplan check requires.

Every switching port meets exactly one buffer (``BUFx4_ASAP7_75t_L``), which
the floorplan inserts and marks to be kept, since repair would otherwise take
some of them out again, so no port meets a partition pin directly. The scan outputs of the top's own chains are tied low in the
RTL and get their buffer when the chains are stitched. The clock ports get
theirs from the clock tree. Inputs that no logic reads carry no buffer.

5. Power grid
=============

The partitions bring their own grid up to M6 with their supply pins on M6.
The top adds rails and straps in its own rows and a grid from M7 to M9 over
the whole die, with VDD and VSS straps in pairs, as given below.

======  ==========  ============  ==========  ==========  ===========================
Layer   Width (um)  Spacing (um)  Pitch (um)  Direction   Extent
======  ==========  ============  ==========  ==========  ===========================
M1      0.018                     0.54        horizontal  rails of the top's rows
M2      0.018                     0.54        horizontal  rails, over M1
M5      0.120       0.072         4.32        vertical    top regions only
M6      0.288       0.096         8.64        horizontal  top regions only
M7      0.544       0.160         5.40        vertical    whole die
M8      1.600       1.000         10.80       horizontal  whole die
M9      1.600       1.000         10.80       vertical    whole die
======  ==========  ============  ==========  ==========  ===========================

The east column is the narrowest region with rows. The M5 and M7 pairs are
offset so that one pair of each is centred on it, and with that offset every
wider region holds at least one pair of each. M5 and M6 stop at the
partitions, whose abstracts block those layers, while M7 crosses them and is
joined to their M6 supply pins.

The grid is joined from layer to layer as listed below. The cut pitches keep
the via arrays within the deck's spacing rules above M6.

==============  ==============  ========================================
Layers          Cut pitch (um)  Where
==============  ==============  ========================================
M1 to M2        default         top rows
M2 to M5        default         top rows
M5 to M6        default         top regions
M6 to M7        0.078           top regions and every partition M6 pin
M7 to M8        default         whole die
M8 to M9        0.114           whole die
==============  ==============  ========================================

5.1 Feed areas
--------------

The top is fed over pad-sized areas of 16 x 16 um on its M9 straps. The
areas lie on a square grid of 22.72 um, centred on the die, with VDD and VSS
alternating in both directions as in a bump array. Each rail therefore
repeats every 45.44 um along both axes (five VDD columns across the die's
width), which gives 65 VDD and 65 VSS areas. The sign-off configuration takes
points every 4 um along each M9 strap under each area
(``signoff/fst_top.feeds.toml``, written by ``make top-feeds``).

The pitch is set by the drop budget. Of the 3% static drop allowed per rail,
the top holds 2.0% (14 mV at 0.7 V) and each partition 1.0%. The drop of a
mesh fed at points grows about with the square of the feed pitch. An estimate
on the placed top (``make top-ir``), with each SU drawing 20 mW and the STU
31 mW (1.5 mW for each macro and an estimate for the logic), gives the figures
below.

=================  ==============  ==============
Pitch per rail     VDD drop        VSS drop
=================  ==============  ==============
45.44 um           5.9 mV (0.85%)  4.3 mV (0.61%)
90.88 um           8.8 mV (1.25%)  7.1 mV (1.01%)
=================  ==============  ==============

At 45.44 um the worst point lies at cells in the vertical channel, where the
rails reach the M5 straps, so the drop there is set by the top's own rows
more than by the feeds. At 90.88 um the drop across the M8 and M9 mesh adds
0.4 points. The estimate takes the M8 and M9 resistance from the extraction
rules and leaves out the workload's own distribution of power, so sign-off's
drop can be higher. The pitch of 45.44 um keeps the estimate under half of
the top's share, which covers that uncertainty.

6. Scan
=======

After the floorplan every rising-edge flop of the top (``DFFHQNxN``) is
replaced by ``SDFHxN`` of the same drive and threshold, with ``SE`` on the
buffered ``scan_en``. The first stages of the synchronizers (registers
``stage1_q`` of the ``*_sync`` instances) stay plain flops and belong to no
chain. After the first global placement each scan flop is assigned to its
clock by tracing its clock pin back through buffers and clock gates to
``clk`` or ``pclk``. The ``clk`` flops are ordered in a serpentine over bands
of 10 um from south to north and cut into four chains of equal length, and
the ``pclk`` flops form one chain. Each chain starts at the buffer of its
``scan_in`` bit, and its last ``QN`` drives a new buffer at its ``scan_out``
bit. The top holds 2,547 flops, of which 2,542 are scan flops and five are
synchronizer first stages. The chains of the placed top are given below.

===========  =========  ==========  ====================================
Port bit     Clock      Flops       Contents
===========  =========  ==========  ====================================
20 to 23     clk        613 to 615  the top's core flops, four chains
24           pclk       84          the APB bridge
0 to 19      clk                    the partitions' own chains, through
                                    the top's port buffers
===========  =========  ==========  ====================================

7. Placement
============

Placement runs at 1.0 GHz at the SS corner with the top's constraints, which
hold 5% derates on cells and nets and 30 ps of setup uncertainty, with ideal
clocks and scan stitched. The partitions are fixed blocks and are timed by
their SS views. Global placement is timing-driven at a density of 0.25, so
that the top's cells spread over the strips instead of filling the vertical
channel, the chains are stitched, and repair of slew, capacitance and setup
precedes detailed placement. Setup is repaired with no margin here, since
the buffers that a margin asks for crowd the channels, and the repair on
global routes meets the real detours. The east column is a region of its
own that holds the 16 ``qm_report`` buffers alone.

During global placement the horizontal channel is held to a cell density of
20% by a placement blockage, which is removed before legal placement because
the channel's taps lie under it. Without it the top's cells filled 35 to 45%
of the channel's rows (the register bank and the result alignment partly
stood there), and detailed routing ran out of low-layer tracks where the
request buses pass them (run 014). Every cell also keeps one empty site on
each side (placement padding), which eased the router's access to the pins
of the top's own cells in the strips.

7.1 Routing capacity
--------------------

The horizontal channel is the only horizontal passage between the west
strip, the SUs' pin edges and the STU, so it carries the request buses, the
register buses to and from every partition and the STU's requests. Over the
partitions only M7 is free, which runs north to south. At 10.84 um the
channel held about 600 nets on M2, M4 and M6 just east of the crossing, and
the global route overflowed there whatever the placement. The table below
gives the global route after the clock tree for the steps that were kept.

=====================================================  ==========  ==============
Step                                                   Overflow    Setup WNS, SS
=====================================================  ==========  ==============
Channel 10.84 um, 25% of the tracks held back          30,228      -32.0 ps
All tracks counted, top's cells at density 0.25        1,005       -9.7 ps
Channel 11.98 um                                       58          +16.0 ps
Abstracts with the partitions' edge shapes             0           +19.2 ps
=====================================================  ==========  ==============

Moving the bus registers into the north and south strips did not help: a net
that crosses a partition gets repeaters, which can only stand in a channel,
and its route then goes round the partition through the vertical channel.

8. Clock tree and routing
=========================

The clock tree is built with ``BUFx12f`` cells, the wires estimated on M5.
The tree builder reads each partition's insertion delay from its timing view
(216 ps at SS, 127 ps at FF) and gives the top's registers that much more
than the partitions' clock pins, so that registers on both sides of a
boundary see the same edge. Setup and hold are repaired at SS and FF after
the tree, setup paths from ``scan_en`` and ``test_mode`` being left to
sign-off, which holds both at 0 in ``func`` and times ``shift`` at 10 ns.
On the global routes only setup is repaired, aiming at 25 ps. Their
parasitics put the clock of the gated request registers 86 ps after the
port reference at FF, where the tree's estimate gives 42 ps and extraction
36 ps, and a hold repair there padded every request input with buffers that
the routed tree did not need (run 018). ``make top-route`` routes M1 to M7,
repairs setup and hold on extracted parasitics with 25 ps and 10 ps of
margin, adds fill and writes the final netlist and SPEF. The setup margin
covers the spread between the flow's extraction and sign-off's, which read
the worst path 17 ps slower in run 016 and 17 ps faster in run 018.
``make top-gds`` merges the layout with the partitions' GDS.

The partitions' abstracts keep their own shapes within 1 um of each edge.
The hand-off abstract blocks every layer over the whole block, pins
included, and the router then left 4,687 markers at the SUs' pin edges. The
top's M6 straps stop 0.5 um short of the partitions' south, east and north
edges, so that their via arrays keep clear of those that join the M7
straps to the partitions' M6 pins.

The routed figures of the base top are given below from the flow's own
extraction (run 018), at SS for setup and at each corner for hold.

=====================================  ===================================
Figure                                 Routed top
=====================================  ===================================
Setup WNS / TNS, SS                    +91.5 / 0 ps
Hold WNS, SS / FF                      +16.7 / +10.1 ps
Top registers' mean clock arrival      378.1 ps at SS, 228.8 ps at FF
Partition clock pins                   170.3 to 185.7 ps at SS
Router markers                         0
Cells                                  22,185, 1,505 of them hold
                                       buffers in the west strip
=====================================  ===================================

9. Floorplan check
==================

``make check-floorplan`` holds the placed top and partitions and the flow's
settings to the floorplan and scan targets, and prints one line for each
check. ``CHECK_TOP`` and ``CHECK_PARTITIONS`` name other layouts, such as a
partition's legal placement in CI. It fails on any miss and on any input that it cannot read. Partition
utilization (cells, taps and macros over the die) must lie within one point
of its target (SU 56%, STU 52%, the east STU 56%). The outlines are set to
within a site, and the routed figures lie within 0.6 points of their
targets, so one point catches an outline made for another target. A layout
from legal placement (``placed.def``, judged with ``--placed``) may lie up to
three points lower, since the clock tree, repair and hold buffers add 1.7 to
2.3 points after it. ``make check-floorplan-selftest`` runs it on a top
placement with the north-east SU unmirrored, on a small layout against the
east target, and on the base STU's outline at 54% against the east target,
and expects each to fail on its own check.

=============  ===============================================================
Check          Rule
=============  ===============================================================
settings       channels at most 12 um, top routing to M7, four core chains of
               at most 1,000 flops, SU orientations R0, MY, MX, R180
utilization    each partition within one point of its target, or from three
               under to one over it on a placed layout
channels       every gap between partitions and die edges at most 12 um
keepouts       a placement blockage over every partition and macro, and no
               cell within the keep-out
pins           SU pins on the south edge between the macro columns, clock at
               the south-east end; STU pins in the mid-height gap, qm_out
               east; top pins on their edges, north and south pins west of
               the STU, requests and results centred, qm_report in order and
               facing qm_out; one buffer at every switching port
orientation    macros MY in the west column and R0 in the east column; SUs
               R0, MY, MX, R180 by quadrant; STU R0
scan           four chains in each partition, chains 20 to 24 at the top by
               clock, none over 1,000 flops, none holding a synchronizer's
               first stage, partition chains through top buffers
layers         partition signals on M1 to M6 and supply pins on M6, top
               signals on M1 to M7
=============  ===============================================================

10. Sign-off configuration
==========================

``signoff/fst_top.toml`` names the top's netlist, layout and modes, and
includes the locked limits and the feed points. Each partition enters as a
macro with its abstract, its GDS and a slow, typical and fast view, and the
SRAM inside them with the run-time copy of its view and its model. The locked
limits give budgets for the request, result, report and APB ports in
``func``. The configuration adds those that the constraints set for the
other ports, listed below, so that every port is held to a budget in both
modes.

===========================  ======  =============  ==============  ==================
Ports                        Mode    Input (ns)     Output (ns)     Driver, load
===========================  ======  =============  ==============  ==================
``scan_*``                   func    0 to 0.45      0 to 0.50       BUFx4, 3 fF
``scan_en``, ``test_mode``   func    0 to 0.45                      BUFx4
clocks and resets            func                                   BUFx4
every port                   shift   0 to 0.45      0 to 0.50       BUFx4, 3 fF
===========================  ======  =============  ==============  ==================

11. East revision
=================

The ``east`` revision (specification section 6.1) is built by
``eco/east/east.mk`` as an ECO on the base's databases. Make copies the
base's layout scripts into ``build/east/source/flow`` and applies the patches
of ``eco/east`` to the copy, so that the base's own scripts, and therefore
its layout, stay as they are. The patches change only what the strip
requires, and each gives its reason beside the change.

The STU is laid out again from the base's synthesized netlist on a die of
690 sites (37.26 um). The east macro column moves west with the edge and
stands 0.018 um in from it, which keeps its pins between two M5 tracks as in
the base. The pins stage puts every west pin back at the base's place,
status and shape, read from the base's routed DEF, and ``qm_out`` keeps its
order and heights on the new east edge. The chains are stitched in the
base's order, traced in the base's DEF after global placement, so that the
east STU keeps the base's logic.

The top starts from the base's placed cells: every cell of the base's placed
DEF goes back to its place, the ``qm_report`` buffers of the east column move
west by the strip, and the 148 synthesized cells that the base's repair took
out go beside the cells they connect to before legal placement. The chains
keep the base's order. The M5 and M7 straps keep their base places and the
narrower east column gets a pair of each of its own. The SUs' views are the
base's, at the same places and orientations. Hold is repaired with 25 ps of
margin after the tree and 20 ps on the routed layout, because sign-off
chooses the port reference register at FF alone, and on the east top its
reference lay 10 ps from the flow's at FF. The routed repair also sees the
request inputs and the core scan inputs 50 ps earlier than the port budget
gives. Timed flat, the east hierarchy takes its port reference among every
register, and at FF that register is clocked about 39 ps before the flow's,
so without the offset SU 1's request inputs missed hold flat by 22.9 ps
(run 021) while sign-off of the top alone passed them.

``signoff/fst_stu_east.toml`` and ``signoff/fst_top_east.toml`` include the
same locked limits as the base's and add the east outlines as goals. Their
``[frozen]`` tables hold the east layouts to the base's routed ones:

=================  ======================================================
Level              Frozen against the base
=================  ======================================================
``fst_stu_east``   logic, except the registers behind the decode and
                   update logic that the base's repair rebuilt after the
                   tree; pin order
``fst_top_east``   pins and pin order, except the ``qm_report`` pins on
                   the moved east edge
=================  ======================================================

The top's logic is not held cell by cell, because timing repair rebuilds the
logic in front of some 880 registers differently on each layout. Both tops
are proved equal to the same RTL by sign-off's ``equiv`` and ``rtl`` checks.
``make revision-match`` holds the east top's north, south and west pins, its
east pin order, the SU places and the SU views to the base's, and
``make checks-east`` runs the project checks on the east layouts, with the
STU held to 56% utilization.
