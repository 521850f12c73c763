.. ----------------------------------------------------------------------------
.. 013_top_rebuild.rst : top rebuilt by make on the signed-off partitions
.. ----------------------------------------------------------------------------

=========================================================
Run 013: top rebuilt by make on the signed-off partitions
=========================================================

The top was rebuilt from commit 1cb7726 with ``make top-gds
PARTITIONS_BUILT=1 NUM_THREADS=8``, on the views of the partitions that
passed sign-off in run 012 (M6 supply pins, ``qm_out`` in bit order, shorter
root delay). Run 010 had finished its last fill step and GDS merge outside
make. This run checks whether the committed flow reproduces it. It does not.

1. Result
=========

Floorplan, placement, clock tree and global route ran through. Setup held at
global route and was lost in detailed routing, and the fill step stopped on
extraction:

::

    route_global slow: setup WNS 20.3 TNS 0.0, hold WNS 23.9 TNS 0.0
    route_detail slow: setup WNS -111.4 TNS -159.4, hold WNS 9.5 TNS 0.0
    route_detail fast: setup WNS 67.4 TNS 0.0, hold WNS 5.9 TNS 0.0
    Startpoint: u_su3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[12] (output port clocked by clk)
    [WARNING RCX-0572] Net net6664 touches metal of another net.
    [WARNING RCX-0572] Net net17581 touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

2. Diagnosis
============

The worst path runs from the scan output of ``u_su3``, the south-east SU, to
the die port ``scan_out[12]`` on the south edge, and the next two miss by 20
and 15 ps. The scan outputs are timed in the functional mode because the
last flip-flop of a chain toggles there too. With the new partition views the
route from the SU's pin to its port buffer grew, and the routed repair did
not recover it. The two nets that touch another net's metal are shorts left by
detailed routing, which the fill step's extraction refuses, so make stops
before the GDS.

3. Next
=======

Seat the port buffers of the SUs' scan outputs next to their partition pins,
or give those ports a budget that follows their route, then find and reroute
the two shorted nets in the routed step, so that make reaches the GDS by
itself. Until then run 010 is the top's last complete layout, and the top's
sign-off stays open.
