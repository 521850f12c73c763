.. ----------------------------------------------------------------------------
.. 002_su_first_placement.rst : first placement of the stateful unit
.. ----------------------------------------------------------------------------

================================================
Run 002: first placement of the stateful unit
================================================

The stateful unit was synthesized at 1.0 GHz (14,178 cells, 3,072 registers)
and taken through floorplan, power grid, pins, scan swap, global placement
with chain stitching, and repair with detailed placement.

1. Result
=========

Timing met within 7 ps, but the netlist broke two rules of the plan, so the
run was not kept.

::

    worst slack max -6.63
    tns max -12.12
    Startpoint: u_table.hit_3_q$_SDFF_PP0_ (SDFHx4_ASAP7_75t_SL)
    Endpoint: u_refill.fill_c_q$_DFF_P_

2. Diagnosis
============

The layout stages set no cells aside, so repair chose freely from the kit. It
turned 2,300 of the 3,072 scan flops to RVT or SLVT (``SDFHx1_ASAP7_75t_R``:
2,134, ``_SL``: 157), where flops must stay LVT, and rebuilt logic with
fractional-drive cells (``AOI22xp5``, ``NAND3xp33``) that the platform bars.
Synthesis itself had given 32% of the cells SLVT, above the 25% that repair is
allowed in all.

3. Fix
======

The layout session now bars every non-LVT flop and scan flop, the clock gates
other than those instantiated, and the fractional-drive cells
(``flow/open.tcl``). Synthesis prices SLVT 15% above its twins (run 003).
