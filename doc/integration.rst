.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

==================================================
Aitne-FST flow-state engine: integration notes
==================================================

1. Block
========

``fst_top`` is a hard block of 209.92 x 299 um with 48 SRAM macros inside two
kinds of hardened partition. The chip places 80 copies, one per match-action
stage. Its ports, registers and behaviour are given in the interface
document. This note covers what the chip needs around it.

2. Views
========

The views below are built by make from a clean checkout. None of them is
committed.

.. table:: Hand-off views

   ==================================  =============================================
   Target                              Views
   ==================================  =============================================
   ``make top-views``                  the top's LEF abstract, Liberty at SS, TT and
                                       FF (one corner a session), netlist, SPEF,
                                       SDC and GDS merged with the partitions'
   ``make top-gds``                    GDS of the top merged with the partitions'
   ``make top-route``                  final netlist and routed database of the top
   ``make views LEVEL=fst_su``         the SU's LEF, Liberty at SS, TT and FF (one
                                       corner a session), netlist, SPEF and SDC
   ``make views LEVEL=fst_stu``        the same for the STU
   ==================================  =============================================

The top's timing views are written from its constraints without
``set_driving_cell`` and take the partitions' views of the same corner. They
come from the layout that passes its whole sign-off run (run 017); the
design's single ``make signoff`` run is still to be made. The constraints of each mode are in
``constraints/``.

3. Pins
=======

Requests enter on the west edge, centred on the horizontal channel. Results
leave on the north edge over the SU columns, and ``qm_report`` leaves on the
east edge facing the queue manager. APB, clocks, resets and test pins are on
the south edge. North and south pins stay west of the STU, so that they are
clear of the east strip that the second revision removes. Pin shapes and order
are given in the floorplan document, sections 4 and 8.

4. Clocks and resets
====================

The integration must meet the conditions below, which the block relies on.

.. table:: Conditions at the block's ports

   ====================================================  ==========================
   Condition                                             Reason
   ====================================================  ==========================
   ``clk`` at least four times the frequency of          register handshake,
   ``pclk`` whenever APB transfers or resets occur       specification section 4.1
   no APB transfer and no reset in the shift mode        register handshake
   ``rst_n`` low for at least three ``pclk`` cycles      the bridge must see a core
                                                         reset
   ``clk`` running while ``rst_n`` is low                the reset is synchronous
   ====================================================  ==========================

The request inputs have a budget of 450 ps outside the block, the results
500 ps and ``qm_report`` 550 ps, all against ``clk``, and the APB ports 4 ns
against ``pclk``. The block drives each output through a buffer and takes
each input through one.

5. Bring-up
===========

The macros hold no defined value after power-up, and no reset clears them.
Software must therefore, after both resets, write the reset value of every
table and run the entry-reset sequencer over every index of every table before
it sends traffic, then write the meter profiles and, where meters are used,
set TIME. The default action of every table starts as drop.

6. Scan
=======

The block has 25 scan chains, each on one clock: four in each SU, four in the
STU, four core chains in the top and one ``pclk`` chain. None is longer than
1,000 flip-flops. The chains invert, because the kit's scan flip-flops give
only an inverted output. The test program must hold ``test_mode`` and
``scan_en`` high in shift and run both clocks at 100 MHz.

7. Power
========

The block is fed over pad-sized areas on its M9 straps at the pitch given in
the floorplan document, section 5.1. Its static drop is budgeted at 2.0% in
the top and 1.0% in each partition, 3% in all, with every macro taken at
1.5 mW.
