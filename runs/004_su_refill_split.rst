.. ----------------------------------------------------------------------------
.. 004_su_refill_split.rst : stateful unit with the refill product split
.. ----------------------------------------------------------------------------

==========================================================
Run 004: stateful unit with the refill product split
==========================================================

The RTL's METER refill now registers the product as a carry-save sum
(``credit_sum``, ``credit_carry``, ``credit_round``) at the end of cycle 4.
Synthesis gave 17,247 cells (3,285 registers, cell area 2,511 um2 without the
macros) and estimated the clock met with 7 ps to spare.

1. Result
=========

Timing is met at placement, SLVT is inside its share, and the netlist of the
global placement was proved equal to the RTL.

::

    worst slack max 43.21
    tns max 0.00
    Design area 5259 um^2 50% utilization.

The table below compares the runs.

==========================  ========  ========
Figure                      Run 003   Run 004
==========================  ========  ========
WNS (ps)                    -43.1     +43.2
TNS (ps)                    -83.9     0.0
Cells after repair          15,981    19,079
SLVT share after repair     26.7%     23.8%
Design area (um2)           4,820     5,259
==========================  ========  ========

The worst path of each pipeline stage, at the placed stage, is given below.

==================================  ==========================================  ========
Stage                               Endpoint                                    Slack ps
==================================  ==========================================  ========
Cycle 3, macro read and decode      ``u_table.read_data_q[114]``                +78.6
Cycle 4, forward select             ``u_table.select_data_q[69]`` (SE)          +128.8
Cycle 4, METER refill               ``u_refill.credit_sum_p_q[17]``             +43.2
Cycle 5, update loop                ``u_table.result_data_q[65]``               +49.5
Cycle 6, encode and write           macro ``wdata_in[62]``, bank 3 high         +81.6
==================================  ==========================================  ========

The ten worst paths end in the refill's sum registers (+43 to +55 ps) and the
update loop's result register (+49 to +55 ps). No slew, capacitance or
fan-out limit is broken.

2. Equivalence
==============

The netlist of global placement, with the chains stitched, was proved equal
to the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides:

::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
    ... boxes, compared at their pins alone: 8

The same job on a copy of that netlist with one AND2 turned into an OR2
(``_19238_``) ended ``Verdict: NOT-EQUIVALENT (exit 1)``, so the target fails
on a wrong netlist.

3. Not checked
==============

Hold and clock skew wait for the clock tree. The early sign-off run on the
placed DEF, with a stand-in design description since the partition's own is
not written yet, passed lock, taps, exceptions, constrained and sdc in both
modes (SIGNOFF PARTIAL), once the configuration gave the port budgets. Utilization is 50% against the 56%
of the plan, because the SU came out at 17,000 cells against an estimate of
24,000.
