.. ----------------------------------------------------------------------------
.. 005_stu_first_placement.rst : first placement of the statistics unit
.. ----------------------------------------------------------------------------

==================================================
Run 005: first placement of the statistics unit
==================================================

The statistics unit at two lanes was synthesized at 1.0 GHz (8,443 cells,
1,985 registers and 16 macros) and taken through the same stages as the SU.

1. Failure and fix
==================

The first floorplan stopped when the lane 1 macros were stacked on the lane 0
column:

::

    [ERROR MPL-0034] Cannot place g_lane\[1\].u_table.g_bank\[0\].u_sram_low.u_macro
    at (0, 298.848) (8.36, 332.448), outside of the core (0, 0) (49.194, 298.89).

The column pattern ``*lane*0*u_sram_low*`` also matched lane 1, whose bank 0
has a 0 after ``lane``. Columns now match instance names by regular
expression (``lane.0.*u_sram_low``), after the escapes of the database's names
are removed.

2. Result
=========

::

    worst slack max 55.50
    tns max 0.00
    Design area 6108 um^2 42% utilization.

The worst path of each stage is given below.

==================================  =================================================  ========
Stage                               Endpoint                                           Slack ps
==================================  =================================================  ========
Cycle 4, macro read and decode      ``g_lane[0].u_table.read_data_q[77]``              +58.4
Cycle 5, forward select             ``g_lane[1].u_table.select_data_q[37]`` (SE)       +143.3
Cycle 6, counter update loop        ``g_lane[0].u_table.result_data_q[42]``            +55.5
Cycle 7, encode and write           macro ``wdata_in[59]``, lane 1 bank 0 high         +67.7
==================================  =================================================  ========

SLVT is 1% of the cells. The four chains hold 496 or 497 flops each.

3. Not checked
==============

The chains are ordered from the south, while the STU's scan pins stand in the
mid-height gap, so each chain's ends are up to 150 um from its pins; shift
runs at 10 ns, and the scan ports met timing at 1 GHz here. Hold and routing
are not done yet. The early sign-off run on the placed DEF, with a stand-in
design description, passed lock, taps, exceptions, constrained and sdc
(SIGNOFF PARTIAL).
