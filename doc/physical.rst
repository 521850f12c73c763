.. ----------------------------------------------------------------------------
.. physical.rst : partition physical design
.. ----------------------------------------------------------------------------

=================================
Partitions: physical design
=================================

The stateful unit (``fst_su``) and the statistics unit (``fst_stu``) are
hardened partitions on ASAP7 with 7.5-track cells (row 0.27 um, site
0.054 um). Each is synthesized as its own level, laid out by the project's
stage scripts under ``flow/`` and placed in the top as a block with its
supply pins on M6. The tools that run each step are listed in
``tools/README.rst``.

1. Die and rows
===============

The die of each partition is its core: rows start at the die edge, so the
top's channels carry all space between blocks. Widths are whole sites and
heights whole rows, as the table below gives.

=========  ======  ======  =================  ===========
Level      Sites   Rows    Die (um)           Core (um2)
=========  ======  ======  =================  ===========
fst_su     1,346   504     72.684 x 136.080   9,890.8
fst_stu    751     1,107   40.554 x 298.890   12,121.2
=========  ======  ======  =================  ===========

The SU is 504 rows high, an even number, so the copies that the top mirrors
about the x axis keep VDD and VSS rails in the same order at their edges. The
STU is the tallest whole number of rows within the top's 299 um. The widths
follow from each unit's routed area and its utilization target, as the
specification derives in its floorplan section, and a width step of 16 sites
(0.864 um, also 18 M4 and M5 tracks) keeps every track alignment below.

2. Macros
=========

Every table holds eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um, signal
pins on M4 along the west long edge in R0). The floorplan finds them by
master name and sorts each column's members by instance name, so bank 0 lies
lowest. The columns stand at the west and east die edges, the west
column mirrored (MY) and the east column unturned (R0), so all pins face the
logic between them. Bits 63:0 of every bank are in the west column and bits
127:64 in the east, so the 4:1 bank select of each half stays beside its
column and only the selected 64-bit halves cross to the decoder in the middle.

The macro origins lie on multiples of 0.048 um in y, the M4 track pitch, so
the macro pins fall on M4 tracks. The placement of each column is given below.

=========  ======================  ======  ======  =================  ==========
Level      Column                  Edge    Orient  Lowest y (um)      Inset (um)
=========  ======================  ======  ======  =================  ==========
fst_su     bits 63:0, banks 0-3    west    MY      1.680              0.000
fst_su     bits 127:64, banks 0-3  east    R0      1.680              0.036
fst_stu    lane 0, bits 63:0       west    MY      164.448            0.000
fst_stu    lane 0, bits 127:64     east    R0      164.448            0.000
fst_stu    lane 1, bits 63:0       west    MY      0.000              0.000
fst_stu    lane 1, bits 127:64     east    R0      0.000              0.000
=========  ======================  ======  ======  =================  ==========

The macro's pins are 0.024 um squares at its edge, 0.024 um from the ends of
its M4 supply stripes. Flush with the SU's east edge, the east column's pins
lay under an M5 track, and the router dropped vias onto them whose M4
enclosure broke end-of-line spacing to the stripes (1,085 markers, run 006).
Set 0.036 um in from the edge, the column meets the M5 tracks exactly as the
west column does, mirrored: the nearest track passes 0.004 um outside each
pin. The STU's east columns already lie so.

In the SU the four macros of a column (134.4 um) end at the north die edge,
leaving 1.68 um at the south. In the STU the lane 1 columns start at the south
edge and the lane 0 columns end 0.042 um below the north edge, which leaves a
gap of 30.048 um at mid-height for the pins.

A keep-out of 2 um surrounds every macro: rows are cut 2 um short of it and a
placement blockage covers it with the same margin, which leaves the router
room to reach the 146 pins on the macro's inner edge on M4.

Tap cells (``TAPCELL_ASAP7_75t_L``) end every row and stand about 25 um apart
within it, so no cell lies more than about 16 um from a tap in its own row,
inside the kit's rule of 30 um. The rows beside
the macros are 56 um long in the SU and 28 um in the STU, so no row piece is
short enough to lose its taps.

3. Pins
=======

Signal pins are placed by query on the edges below, within the stretch given,
on M5 for horizontal edges and M4 for vertical ones, at least two tracks
apart in the STU and three in the SU. The clock pin is placed first at a fixed point, at the end nearest the
die centre once the top has placed the block.

=========  ============================  ======  =================  ======
Level      Ports                         Edge    Stretch (um)       Layer
=========  ============================  ======  =================  ======
fst_su     ``clk``                       south   x = 58.68          M5
fst_su     all other signal ports        south   x 12.0 to 59.68    M5
fst_stu    ``clk``                       west    y = 149.4          M4
fst_stu    ``qm_out``                    east    y 137.0 to 162.0   M4
fst_stu    all other signal ports        west    y 137.0 to 162.0   M4
=========  ============================  ======  =================  ======

Pins are placed after the power grid so that they avoid the M5 straps. At
two tracks apart the SU's pins gathered within 20 um of its west end, beside
the logic that they feed, and at the top that end of both west SUs faces the
mouth of the horizontal channel, where every request bus enters. Detailed
routing of the top then failed there (run 014). Three tracks spread them
over about 45 um of the edge.

Every pin reaches 0.24 um into the die. At the placer's default of 0.084 um,
the top's router reached some pins of the copies that the top mirrors about
the x axis (and of the STU's west edge) only by a via whose enclosure
overhung the pin's inner end into the block's own metal beside it, which
left shorts and spacing markers at the top (runs 010 and 014). The
clock pin's shape (0.024 x 0.240 um) runs along its layer's direction, into
the die. ``qm_out`` is placed bit by bit, bit 0 at y = 137.0 um and each next
bit 1.67 um further north, so that the top's ``qm_report`` pins can face it
in order.

4. Power grid
=============

The grid of each partition is built from the straps below. Supply pins are
the M6 straps where they meet the die edge, and the top joins them from M7.

======  ===========  ===========  ==========  ===========  ====================
Layer   Width (um)   Pitch (um)   Direction   Offset (um)  Use
======  ===========  ===========  ==========  ===========  ====================
M1      0.018        0.54         horizontal  0            rails
M2      0.018        0.54         horizontal  0            rails, on M1
M5      0.120        5.4          vertical    0.300        straps over logic, SU
M5      0.120        5.4          vertical    1.350        straps over logic, STU
M5      0.120        2.7          vertical    1.000        straps over macros
M6      0.288        5.4          horizontal  0.513        straps, supply pins
======  ===========  ===========  ==========  ===========  ====================

In the STU the logic straps start 1.35 um in from the west edge. At 0.3 um a
strap stood 0.06 um beyond the inner end of the west pins, and the top's
router reached one pin only by a via that touched it (run 015).

Straps and rails that reach the die edge on other layers (the macro grid's
M5 at a macro row that ends there, the rails of rows that span the die) are
not kept as pins, so the supply pins lie on M6 alone.

The macros' supply pins are M4 stripes across their width. The M5 straps of
the macro grid cross them and are joined to them by V4 and to the M6 straps by
V5, three VDD and VSS pairs on each macro. The V5 cuts stand 34 nm apart,
above the deck's 33 nm. The top's M6 to M7 connection takes its own cut pitch.

5. Scan
=======

After the floorplan, every rising-edge flop ``DFFHQNxN`` is replaced by
``SDFHxN`` of the same threshold, with ``SE`` on ``scan_en``. The first stage
of each synchronizer is left a plain flop. It is found by name: a flop whose
path holds an instance name ending in ``_sync`` and the register ``stage1_q``
(``fst_sync`` and ``fst_reset_sync`` name their first stage ``stage1_q``, and
their instances are named ``u_*_sync``). A falling-edge flop
stops the swap, because no chain may mix edges.

After the first global placement the scan flops are sorted west to east and
split into four bands of equal count, one chain each. A chain runs north up
the west half of its band and back south down the east half, snaking row by
row, so that it starts and ends near the south pins. ``scan_in[i]`` drives the
first ``SI``, each ``QN`` drives the next ``SI`` and the last ``QN`` drives
the port buffer of ``scan_out[i]``, which the RTL tied low. ``SDFH`` has only
``QN``, so every chain inverts at each flop. A chain longer than 1,000 flops
stops the stage.

6. Port budgets
===============

Each partition port is registered inside next to its pin and on the top's
side, so a boundary path runs from one register to another in one period. Of
the 1,000 ps period, 30 ps go to setup uncertainty and about 5% of the rest to
the late derate, which leaves about 920 ps of path. The split is given below.

==========================  =========  ==================================
Part of the path            ps         Contents
==========================  =========  ==================================
Top register, clock to Q    60         LVT flop at SS, with derate
Top wire to the pin         300        up to 150 um of buffered wire
Skew at the boundary        30         the top's registers against the
                                       partition's, as the clock plan allows
Margin outside              210
Outside, total              600        ``set_input_delay`` / ``set_output_delay``
Partition side              370        pin buffer, up to 20 um of wire and
                                       the register's setup (about 100 ps)
==========================  =========  ==================================

Inside, the 400 ps leave the partition's own pin path about 270 ps to spare,
which the top may claim if its wires turn out longer. The minimum delays are
0 ps, so hold is checked as if the other side launched at the clock edge.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 3 fF.
``scan_en`` and ``test_mode`` have the same budget in the flow's constraints,
which leave them free so that shift paths through the clock gates are
repaired. The sign-off modes set them by case analysis: 0 in ``func``, 1 in
``shift``, where the clock runs at 10 ns.

7. Clock tree
=============

Each partition's clock runs from its pin through a tree of
``BUFx12f_ASAP7_75t_L`` (LVT) buffers, whose wires are estimated on M5, where
the router puts the trunks. The tree builder balances the gated branches,
which pass one ICG cell, against the free ones, and aims at 20 ps of skew and
60 ps of slew at the registers. The macros' clock pins are taken off the
clock net while the tree is built, since the builder would otherwise balance
them against the registers, and are joined to a branch of their own
afterwards.

Buffers between the clock pin and the tree's root delay every register by
the same amount, which gives the macro branch time to lead the registers and
brings both partitions near the same insertion delay, so that the top can
give its own boundary registers one latency. The SU takes one buffer. The
STU's tree is shallower and takes three. The figures are given below.

======================================  =========  =========
Figure (SS, 5% OCV), run 014            fst_su     fst_stu
======================================  =========  =========
Clock buffers made by the tree builder  375        109
Buffers ahead of the root               1          3
Mean register arrival after CTS (ps)    223        225
Mean register arrival, routed (ps)      214        214
Macro lead on the registers, routed     29-42 ps   31-59 ps
======================================  =========  =========

The routed insertion delay is thus 214 ps in both partitions, against the
plan's 200 ps. The SU's own tree leaves no room for a shorter one, because
every gated register waits behind its ICG.

7.1 Macro clock branch
----------------------

Write data is launched by registers into the macros' input pins, which need
50 ps of hold (55 ps after the 10% derate). The macros are therefore clocked
about 40 ps before the registers that launch into them, which the read path
from the macros can afford. Each stack of four touching macro rows (one in
the SU, one per lane in the STU) gets three levels: a trunk buffer beside
the clock net that feeds it, a branch buffer at the stack's centre, and a
``BUFx24_ASAP7_75t_L`` beside each macro for its two clock pins (50 fF).
The long wires thus stay off the register tree. The feed is chosen among the
clock pin and the tree's nets by trying the nearest that leave time for
three buffers and keeping the one whose lead, measured at SS with the feed
in place, comes closest to 40 ps. In both partitions the clock pin's own net
or the first root buffer's output is chosen.

7.2 Repair margins
------------------

The constraints are read again once the tree stands, so that the port
budgets count from the registers' mean arrival, and setup and hold are then
repaired at SS and FF together. Repair after the tree and again on the
global routes aims at 5 ps of setup slack and 10 ps of hold slack. The hold
margin covers the 4 to 6 ps by which hold inside a block reads worse when
the top is timed flat, and the difference between the flow's estimate and
sign-off's extraction, which came out under 1 ps at FF in both partitions.
Setup needs little margin because it improves from the global routes to the
extracted layout (by 20 ps in the SU and 22 ps in the STU, with sign-off's
extraction).

7.3 Scan shift hold
-------------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the repair
above also pads every chain hop, gated flops included. The shift mode's own
constraints (``scan_en`` and ``test_mode`` at 1, 10 ns clocks) are then timed
at FF on the tree and on the routed layout (``make shift-hold``), together with
the chain hops under the flow's constraints. Under the shift mode's case
analysis the timer clocks no flop behind a clock gate whose test enable is held
at 1, so those chain hops are timed for hold under the flow's constraints. The
results of runs 014 (SU) and 016 (STU) are given below.

=======================  ================  ================
Worst hold at FF (ps)    fst_su            fst_stu
=======================  ================  ================
After the tree           +9.9              +9.4
Routed, extracted        +8.9              +9.1
=======================  ================  ================

8. Routing
==========

Signal nets route on M2 to M6 and the clock on M4 to M6, so that the top's
M7 passes over the partitions freely. The global router's capacity is cut
by 25% on every layer. Routing runs in three steps, each from the database
of the one before, so a changed step restarts alone:

- global route, then repair of slew, setup and hold on its parasitics and an
  incremental route of what changed (``route_global``),
- detailed route (``route_detail``),
- fill of every row gap with filler cells of the neighbours' threshold
  voltage, extraction, and the netlist and parasitics of the hand-off
  (``final``).

Detailed routing starts only when the global route has no overflow left and
setup and hold are met on its parasitics. The kit's technology LEF has no
antenna rules and no diode cell, so the antenna check finds nothing and no
repair is made.

9. Hand-off views
=================

``make views LEVEL=...`` writes the views that the top and chip integration
read, under ``build/LEVEL/views``. The timing views are written from the
partition's constraints without their ``set_driving_cell`` lines, which
would count the clock pin's driver into every arc, and each corner in a
session of its own, because a session with several corners gives every view
the slow corner's clock to output. The views are listed below.

==================  ==================================================
File                Contents
==================  ==================================================
``LEVEL.gds``       layout, cells merged from the kit's GDS, the macro
                    left empty, pin shapes also drawn as metal
``LEVEL.lef``       abstract, every used layer blocked over the die
``LEVEL_SS.lib``    timing view at SS (also FF and TT)
``LEVEL.v``         routed netlist without taps and fillers
``LEVEL.spef``      extracted parasitics
``LEVEL.sdc``       constraints as the views were written with
==================  ==================================================

The GDS pins are copied from the pin datatype (251) onto the drawn metal
(datatype 0) of their layer, so that the top's wires meet metal.

10. Results
===========

Both partitions were synthesized at 1.0 GHz and taken through every stage
above. Placed figures are at SS with ideal clocks. Routed figures are from
sign-off's own extraction, at SS for setup and FF for hold, with 5% OCV and
30 ps of setup and 8 ps of hold uncertainty. The macro's timing is
typical-only and derated by 10%, so the slacks of paths through the macros
are estimates. The figures of runs 014 (SU) and 016 (STU) are given below.

=============================  ===========  ===========
Figure                         fst_su       fst_stu
=============================  ===========  ===========
Cells after synthesis          17,568       8,672
Registers                      3,343        1,986
Cells routed, without fill     21,686       11,855
SLVT share routed              18.5%        4.8%
Utilization placed             53.7%        50.3%
Utilization routed             56.1%        51.4%
Setup WNS routed, SS (ps)      +35.5        +62.4
Hold WNS routed, FF (ps)       +8.4         +8.8
Clock latency (ps)             213          209
IR drop                        0.53%        0.32%
Global route overflow          0            0
Router DRC markers             0            0
Scan chains (flops)            835 to 836   496 to 497
=============================  ===========  ===========

Both partitions pass every check of a whole sign-off run on these layouts
(runs 014 and 016), on the outlines that were derived from their routed areas. The
run records under ``runs/`` give the paths of each stage and the history of
the figures.

11. 1.1 GHz grade
=================

The grade of specification section 10 is laid out by ``make fast`` in
``build/fast``, from a copy of the sources with the patches of ``eco/fast/``
applied, so the 1.0 GHz scripts and databases stay as released. Every level
is synthesized again at 0.909 ns and taken through the stages above with the
base's settings, outlines, macro columns, partition places and die pins, and
with the grade's constraints. Three patches change what the stages do.

- ``clock.patch`` gives the macros two clock branches in place of one. The
  read clock keeps its 40 ps lead, and the write clock is fed from the
  register tree at the point whose arrival comes closest to the registers'
  mean (``macro_write_lead`` of 0 ps). Hold repair after the tree then pays
  the macros' hold on the write pins.
- ``fst_su.patch`` restructures the SU's METER product and ADD count
  (specification section 10.3).
- ``top_eco.patch`` adds an ECO stage to the top after fill. The router had
  reached pin A2 of ``_12179_``, an OAI21x1 in the west strip, with an M1 jog
  across the cell's V0, which sign-off's deck marks (``V0.M1.AUX.3``) and
  the router's rules do not. The stage routes the nets of that cell and of
  its two row neighbours again, and the router then lands on the pin's
  upright part (run 030). It stops if one of the cells is missing.

The partitions' pins are placed by the pins stage from the grade's own
netlists and differ from the base's. The die pins of the top are placed by
the base's script from the same settings and equal the base's exactly, which
``make fast-pins`` checks.

The grade's figures from release run 031 are given below, equal to those of
runs 028 and 029. Stage slacks are the router's, the rest sign-off's.

=============================  ===========  ===========  ===========
Figure                         fst_su       fst_stu      fst_top
=============================  ===========  ===========  ===========
Cells after synthesis          17,021       8,725        7,741
Cells routed, without fill     21,578       12,164       20,427
SLVT share routed              25.6%        1.9%         14.3%
Utilization routed             56.3%        51.8%        n/a
Setup WNS, SS (ps)             +38.8        +31.4        +28.8
Hold WNS, FF (ps)              +9.2         +9.5         +8.9
Worst stage slack routed (ps)  +30.9        +30.0        n/a
Read clock lead (ps)           38.1         47.7         n/a
=============================  ===========  ===========  ===========

The SU's stage slacks before and after its restructuring are in run 026, the
top's one DRC marker in run 029, and its ECO in run 030.
