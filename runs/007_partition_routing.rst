.. ----------------------------------------------------------------------------
.. 007_partition_routing.rst : first routing of the partitions
.. ----------------------------------------------------------------------------

=========================================
Run 007: first routing of the partitions
=========================================

Both partitions were routed from their clock trees: global route with
repair, detailed route on M2 to M6, and fill. The global routes had no
overflow left after repair, and setup and hold were met on their
parasitics, so detailed routing was started.

1. Stateful unit: markers at the east macro column
==================================================

The first detailed route of the SU stopped after six rounds with 1,085
markers, because the count no longer fell. A typical one of the router's
report:

::

    violation type: Lef58EolKeepOut
        srcs: net:_03539_ net:VDD
        bbox = (68.6920, 2.1600) - (68.7130, 2.1600) on Layer M4

Of the markers, 993 were on M4 at x = 68.69 to 68.71 um, just inside the east
column's pin edge (501 spacing, 298 shorts, 191 end-of-line), and none at the
west column. The macro's pins are 0.024 um squares at its edge, 0.024 um from
the ends of its M4 supply stripes. Flush with the die edge, the east pins lay
0.004 um from an M5 track, and the router reached them with vias whose M4
enclosure ran into the stripes. The mirrored west column has its nearest
track 0.004 um outside each pin.

The east column was moved 0.024 um in from the edge, which left 12 markers
on four pins, and then 0.036 um, which meets the tracks exactly as the west
column does. The route then closed.

2. Statistics unit: the clock pin
=================================

The STU routed with three markers, all at its clock pin on the west edge:

::

    violation type: RightWayOnGridOnly
        srcs: net:clk
        bbox = (0.0000, 149.2680) - (0.0240, 149.5080) on Layer M4

The pin was drawn 0.024 um wide and 0.240 um tall, across its horizontal M4
track. It now runs along the layer, 0.240 by 0.024 um, and the route closed.

3. Fill and extraction
======================

Fill first stopped with ``[ERROR DPL-0050] No fillers found for RVTN``: rows
beside RVT and SLVT cells need fillers of their own threshold voltage, which
the list now holds. The first final report then gave every macro the same
clock arrival (113.3 ps), because the extraction had not reached the timer.
The final step now writes the database first, extracts, writes the SPEF and
reads it back.

4. Result
=========

The table below gives the routed figures of the flow, on its own extraction.

================================  ==============  ==============
Figure                            fst_su          fst_stu
================================  ==============  ==============
Global route overflow             0               0
Router markers                    1,085, then 0   3, then 0
Detailed route time (4 threads)   38 s            6 s
Wire length (um)                  188,511         143,427
Setup WNS, SS (ps)                +25.7           +34.9
Hold WNS, FF (ps)                 +8.8            +9.1
================================  ==============  ==============

Sign-off's figures for the same layouts are in runs 008 and 009.
