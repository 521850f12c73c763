.. ----------------------------------------------------------------------------
.. 000_first_synthesis.rst : first synthesis and the lane count
.. ----------------------------------------------------------------------------

===========================================
Run 000: first synthesis and the lane count
===========================================

Each level was synthesized at 1.0 GHz at the SS corner from the first full
RTL (commit eac81cf), with LVT first, registers kept and the partitions as
black boxes at the top. The STU was also synthesized at one and three lanes to
set ``LANES``.

1. Cell counts
==============

The counts below include macros and clock gates. The estimates are those of
the specification.

.. table:: Synthesized cells against the estimates

   =================  ==========  ==========  ===========
   Level              Cells       Estimate    Registers
   =================  ==========  ==========  ===========
   fst_su, each       17,247      24,000      3,285
   fst_stu, 1 lane    4,712       n/a         1,106
   fst_stu, 2 lanes   8,694       21,000      1,986
   fst_stu, 3 lanes   12,759      n/a         2,866
   fst_top, own       7,530       9,000       n/a
   =================  ==========  ==========  ===========

With two lanes the design holds 4 x 17,247 + 8,694 + 7,530 = 84,212 cells,
and with three lanes 88,277. Placement adds buffers and repair: the placed
partitions hold 19,079 (SU) and 10,184 (STU) cells (runs 004 and 005).

2. Lane count
=============

``LANES`` stays at 2. The count alone would pick three lanes, which come 4,065
cells nearer to 126,000, but a third lane needs eight more macros, 56 in all
against the 48 that the requirements name, and a third pair of macro columns
of 134.4 um that the full-height STU of 299 um cannot hold beside the other
two. Neither level is padded or cut. The design is about 42,000 cells (33%)
under the 126,000-cell target at synthesis and about 32,000 cells (25%) under
it at placement. The SU comes out 28% under its estimate and the STU 59% under
its own, because the lane pipeline holds no meter and shares the table logic
with the SU.
