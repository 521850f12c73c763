.. ----------------------------------------------------------------------------
.. 003_su_lvt_flops.rst : stateful unit with LVT flops and priced SLVT
.. ----------------------------------------------------------------------------

==================================================
Run 003: LVT flops, SLVT priced in synthesis
==================================================

The same RTL as run 002, with the fixes of that run.

1. Result
=========

Synthesis gave 21% SLVT (2,958 of 14,112 cells) against 32%, and its estimate
of the clock improved from 78 to 66 ps short. After placement and repair the
METER refill of cycle 4 missed by 43 ps.

::

    worst slack max -43.11
    tns max -83.85
    Startpoint: u_table.bypass_q$_SDFF_PP0_
    Endpoint:   u_refill.fill_c_q$_DFF_P_     -43.11 (VIOLATED)
    Endpoint:   u_refill.fill_p_q$_DFF_P_     -40.23 (VIOLATED)
    Endpoint:   u_refill.credit_c_q[19]       -0.51 (VIOLATED)

The table below compares the two runs.

==========================  ========  ========
Figure                      Run 002   Run 003
==========================  ========  ========
WNS (ps)                    -6.6      -43.1
TNS (ps)                    -12.1     -83.9
SLVT share after repair     32%       26.7%
Flops not LVT               2,291     0
Design area (um2)           4,798     4,820
==========================  ========  ========

2. Diagnosis
============

The failing path runs about 30 cells deep: the k = 1 bypass select picks the
profile number, the profile number selects one of 16 rates, the rate
multiplies the elapsed time in a carry-save tree, and the bucket-fill flag is
the OR of the product's upper bits. The fill flag needs the whole product, so
no amount of sizing shortens it.

Two layout variants were tried on the same global placement and rejected:
more repair effort (WNS -47.4 ps), and fractional-drive cells freed for repair
(WNS -30.9 ps, but 31.7% SLVT).

3. Fix
======

The refill needed a shorter logic depth in cycle 4. The RTL then split the
product into a registered carry-save sum with a rounding bit, so the carry
propagation and fill test move into cycle 5 (run 004).
