.. ----------------------------------------------------------------------------
.. 006_partition_clock_tree.rst : clock trees and macro branches of the partitions
.. ----------------------------------------------------------------------------

==========================================================
Run 006: clock trees and macro branches of the partitions
==========================================================

Both partitions got their clock trees on the placed databases, with the
macros' clock pins set aside during the build. The task of the stage was to
bring the macros' clocks about 40 ps ahead of the registers. Three ways of
joining the macros to the tree were tried before the one that stands.

1. Macros tapped off the register tree
======================================

Each macro got a buffer beside its pins, fed from the tree net whose
measured arrival brought it closest to the target. In the SU this gave leads
of 16 to 50 ps. In the STU the only nets early enough were two leaf nets in
the middle of the die, and sixteen far loads on them made every register
behind them later:

::

    register mean arrival 178.1 ps, macro target 138.1 ps
    cts register mean arrival 205.1 ps at slow
    cts macro g_lane\[0\].u_table.g_bank\[3\].u_sram_low.u_macro  clock 216.9 ps, -11.8 ps ahead
    cts macro g_lane\[1\].u_table.g_bank\[2\].u_sram_high.u_macro clock 169.0 ps, 36.1 ps ahead

2. A branch of its own
======================

Each stack of macros then got its own branch, so that the long wires left
the register tree. A branch buffer fed from beside the clock pin spread the
STU's macros over 85 ps (145 to 229 ps), because one net carried the wire of
a whole stack. A trunk buffer at the feed, a branch buffer at the stack's
centre and a buffer at each macro cut the spread to 13 ps, but the three
buffers (58 to 65 ps each at 50 fF and SS) left the macros 0 to 13 ps behind
the registers even when fed straight from the clock pin. The STU's tree
reaches its registers in about 185 ps, which leaves too little time.

3. Registers delayed at the root
================================

Buffers between the clock pin and the tree's root delay every register alike
while the macro trunk taps the net ahead of them. Four buffers in the STU and
two in the SU bring both partitions to about the same insertion delay, which
the top also needs. The trunk's feed is now chosen by the lead measured with
that feed in place, since the trunk's own load moves the registers.

The table below gives the figures at SS after the tree and its repair.

==============================  ==========  ==========  ==========  ==========
Variant                         SU mean     SU lead     STU mean    STU lead
==============================  ==========  ==========  ==========  ==========
Tapped off the tree             245 ps      16-50 ps    205 ps      -12-36 ps
Trunk, branch, macro buffers    224 ps      -7-8 ps     188 ps      -13-0 ps
The same, root delayed          224 ps      38-53 ps    234 ps      27-42 ps
==============================  ==========  ==========  ==========  ==========

After routing and sign-off's extraction the leads are 46 to 58 ps in the SU
and 46 to 61 ps in the STU, with the registers at 215 and 222 ps.

4. Notes
========

The tree builder's own latency at the registers was 204 to 219 ps in the SU
against the plan's 200 ps, because every gated register waits behind its
ICG. Hold repair after the tree added 1,298 buffers in the SU and 880 in the
STU, most of them on chain hops. Shift-mode hold at FF, with the clock
reaching every scan flop, was +8.2 ps in the SU and +10.0 ps in the STU after
the tree. The same check run on the routed layout without its parasitics
failed (-2.8 ps and -6.7 ps), as it must: the check reads the extracted SPEF.
