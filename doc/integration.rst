.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

==================================================
Aitne-FST flow-state engine: integration notes
==================================================

1. Block
========

``fst_top`` is a hard block with 48 SRAM macros inside two kinds of hardened
partition. The chip places 80 copies, one per match-action stage. Its ports,
registers and behaviour are given in the interface document. This note
covers what the chip needs around it.

The block ships in two revisions until the floorplan of the queue manager
east of it is approved. Both have the same RTL, the same SU layouts at the
same places, and the same north, south and west pins. The ``east`` revision
gives up a strip of 3.294 um on the east side (specification section 6.1).

.. table:: Revisions

   ==================  =====================  =====================
   Item                ``base``               ``east``
   ==================  =====================  =====================
   Die (um)            209.92 x 299.0         206.626 x 299.0
   STU (um)            40.554 x 298.89        37.26 x 298.89
   East edge           x = 209.92             x = 206.626
   ``qm_report`` pins  x = 209.878            x = 206.584
   North, south and    the same in both       the same in both
   west pins
   SU layouts          the same in both       the same in both
   Sign-off            ``signoff/fst_top``,   ``signoff/fst_top_east``,
   configuration       ``fst_stu``            ``fst_stu_east``
   ==================  =====================  =====================

The ``qm_report`` pins keep their order and heights in both revisions, so the
queue manager's wiring to them differs only by the strip.

A faster grade of the ``base`` revision, ``fast``, runs ``clk`` at 1.1 GHz
(0.909 ns) with the same function, latency, port budgets, outline and die
pins (specification section 10). Its layouts and views are its own, so the
block comes as three products, each a set of views that must not be mixed
with another's.

.. table:: Products and their views

   ====================  ========================  ================================
   Product               Hand-off folder           Sign-off configurations
   ====================  ========================  ================================
   1.0 GHz, ``base``     ``build/handoff/base``    ``fst_top``, ``fst_su``,
                                                   ``fst_stu``
   1.0 GHz, ``east``     ``build/handoff/east``    ``fst_top_east``, ``fst_su``,
                                                   ``fst_stu_east``
   1.1 GHz, ``fast``     ``build/handoff/fast``    ``fst_top_fast``,
                                                   ``fst_su_fast``,
                                                   ``fst_stu_fast``
   ====================  ========================  ================================

The ``east`` folder's SU views are the ``base`` folder's. The ``fast``
folder's abstracts have the base's outlines and pins, but its netlists,
parasitics, timing views and GDS are the grade's own, and its constraints
run ``clk`` at 0.909 ns.

2. Views
========

``make handoff`` builds the views of both revisions and the grade from a
clean checkout, and the section below lists them. None of them is committed except the top's
pin files. Take the views of one revision as a set: the top's abstract,
timing views, netlist and parasitics, with the GDS merged with its
partitions. The partitions' own views are for flat analysis only.

The timing views are written from the constraints without
``set_driving_cell``, one corner a session, and the top's take the
partitions' views of the same corner. The constraints of each mode are in
``constraints/`` and in each hand-off folder.

2.1 Hand-off folders
--------------------

The block is delivered in two revisions and a grade. ``base`` is the layout
above, ``east`` has an STU 3.294 um narrower, with the die's east edge moved
in by the same strip and the base's SU views unchanged, and ``fast`` is the
1.1 GHz grade of ``base``. ``make handoff`` first runs
the make targets that build each revision's views, so only what they find out
of date is laid out again, and then copies the views into
``build/handoff/REVISION/``, one folder for the top and one for each partition.
``REVISIONS=base`` limits it to one revision, and ``HANDOFF_BUILD=0`` copies
the views as they stand. Each folder holds the files below, named after its
level (``fst_top``, ``fst_su`` or ``fst_stu``).

.. table:: Files of a hand-off folder

   =========================================  =============================================
   File                                       Contents
   =========================================  =============================================
   ``LEVEL.gds``                              layout, the top's merged with its partitions'
   ``LEVEL.lef``                              abstract
   ``LEVEL_SS.lib``, ``_TT``, ``_FF``         timing views, one corner a session
   ``LEVEL.v``                                routed netlist
   ``LEVEL_SS.spef``, ``_TT``, ``_FF``        parasitics
   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    constraints of each mode
   ``LEVEL.pins.csv``                         die pins
   =========================================  =============================================

The revision folder also holds ``MD5SUMS`` over every file. The kit's
extraction rules hold a single process corner, so the three SPEF files of a
level are copies of one extraction. Each mode's constraints are the mode file
of ``constraints/`` with the level's common constraints written in where the
mode file sources them. They still take the clock arrival at the block's
registers from the routed design, so they must be read with the netlist and
parasitics of the same folder.

The pin file lists every signal pin with its direction, edge, layer and the
centre of its shape in um. The west and east edges run from south to north,
the north and south edges from west to east, and the edges come in the order
west, north, east, south. Supply pins are left out, because the abstract gives
them as straps across the block. ``scripts/pin_file.py`` writes the file from
the routed DEF and fails on a pin that is not placed or not on exactly one
edge, and on a port of the netlist without a pin. The top's pin files of both
revisions and the grade are committed as ``handoff/fst_top.base.pins.csv``,
``handoff/fst_top.east.pins.csv`` and ``handoff/fst_top.fast.pins.csv``, and
``make pin-files`` writes them again. ``make fast-pins`` holds the grade's
die pins to the base's committed file, port by port, and fails on any port
that moved, changed layer or edge, or is missing on either side. The
partitions' own pins are placed again with the grade's netlists and differ
from the base's, which the chip never sees.

``make revision-match`` holds the east revision's routed top to the base's,
with the checks below. It exits 1 when a check fails and 2 when a layout or
view cannot be read. ``make revision-match-selftest`` runs it on cut-down
layouts in ``tests/cases``, each of which must fail on its own check.

.. table:: Revision match

   ================  ==============================================================
   Check             Requirement
   ================  ==============================================================
   ``pins:edges``    every signal pin of both tops on exactly one edge
   ``pins:west``     every west pin the same in name, direction, layer, location
                     and shape
   ``pins:north``    the same for the north pins
   ``pins:south``    the same for the south pins
   ``pins:east``     the same east pins in the same order from south to north,
                     with the heights reported
   ``su:placement``  ``u_su0`` to ``u_su3`` with the same master, location and
                     orientation
   ``su:views``      the SU abstract and GDS that each top was built with have
                     the same checksum
   ================  ==============================================================

3. Pins
=======

Requests enter on the west edge, centred on the horizontal channel. Results
leave on the north edge over the SU columns, and ``qm_report`` leaves on the
east edge facing the queue manager. APB, clocks, resets and test pins are on
the south edge. North and south pins stay west of the STU, clear of the
strip that the ``east`` revision removes. The pin files of both revisions,
``handoff/fst_top.base.pins.csv`` and ``handoff/fst_top.east.pins.csv``, give
every pin's edge, layer and place, and the floorplan document, sections 4 and
8, gives their order.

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

Both revisions are fed over pad-sized areas on their M9 straps at the pitch
given in the floorplan document, section 5.1, with the east revision's feed
points generated on its own narrower grid. Its static drop is budgeted at 2.0% in
the top and 1.0% in each partition, 3% in all, with every macro taken at
1.5 mW.

8. Error injection, release 1.2
===============================

Release 1.2 adds ERR_INJECT to every table of all three products, as an ECO
of each released layout (interface section 7.3, specification section 11).
For chip integration the timing views and netlists change and the pins do
not: every partition pin and die pin stays where release 1.1 has it, so the
committed pin files hold for both releases, and a chip floorplan made for
1.1 takes 1.2 unchanged. Each product of 1.2 is a set of views of its own,
which must not be mixed with its 1.1 set or with another product's.

.. table:: Products of release 1.2 and their views

   ====================  ==============================  ================================
   Product               Hand-off folder                 Sign-off configurations
   ====================  ==============================  ================================
   1.0 GHz, ``base``     ``build/handoff/base_inj``      ``fst_top_inj``, ``fst_su_inj``,
                                                         ``fst_stu_inj``
   1.0 GHz, ``east``     ``build/handoff/east_inj``      ``fst_top_east_inj``,
                                                         ``fst_su_inj``,
                                                         ``fst_stu_east_inj``
   1.1 GHz, ``fast``     ``build/handoff/fast_inj``      ``fst_top_fast_inj``,
                                                         ``fst_su_fast_inj``,
                                                         ``fst_stu_fast_inj``
   ====================  ==============================  ================================

``make handoff REVISIONS="base_inj east_inj fast_inj"`` builds them, with the
files of section 2.1. The ``east_inj`` folder's SU views are the
``base_inj`` folder's. Software tells a 1.2 product from a 1.1 product by
reading ERR_INJECT of table 0 at 0x110: it answers in 1.2 and ends with
``apb_pslverr`` in 1.1.

One injected error takes the sequence below. Each APB access lasts about 50
core cycles, so an access that software starts after step 3 meets the word
at a distance of 5 slots or more, which is the distance at which the stored
error is seen. An access at distance 1 to 4 uses the forwarded clean value
and erases the error.

1. Write ERR_INJECT of the table with ENABLE and the chosen FLIP.
2. Write ERST_RANGE with FIRST = LAST = the index, and the table's reset
   value if needed.
3. Start the entry reset with the table's mask bit and wait until
   ERST_CTRL.busy reads 0. ERR_INJECT.ENABLE then reads 0.
4. Update or read the word. Its outcome, count, log entry, report and
   default action are those of a memory error of the class that FLIP gives.
