.. ----------------------------------------------------------------------------
.. 015_top_signoff.rst : whole sign-off of the top built by make
.. ----------------------------------------------------------------------------

=================================================
Run 015: whole sign-off of the top built by make
=================================================

The top of commit 5f2fff9 was built by ``make top-gds PARTITIONS_BUILT=1
NUM_THREADS=6`` on the partition views that pass sign-off in run 014, from
floorplan to GDS without a step outside make, and judged by one whole
sign-off run with ``--record`` (50 minutes). It fails.

1. Verdict
==========

::

    PASS  equiv        6 of 6 items passed, 117 s
    FAIL  electrical   7 of 13 items passed, 138 s
          fail slew/func/SS: 9 pins over; worst load_slew18656/A 0.6372 ns (at most 0.32), load_slew18627/A 0.6364 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 140 s
          fail setup/func/SS: -0.18112 ns (at least 0), req_su_operand[59] to g_request[0].operand_q[59]$_DFF_P_/D; 1 of 5751 endpoints miss, by 0.1811 ns in all
          fail setup/func/TT: -0.01534 ns (at least 0), req_su_operand[59] to g_request[0].operand_q[59]$_DFF_P_/D; 1 of 5751 endpoints miss, by 0.01534 ns in all
    PASS  bench        16 of 16 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 283 s
    OPEN  routing      4 of 5 items passed, 642 s
          fail rules/Short/M5: 1 in .../routing/violations.txt: inst:u_stu and net19380 at 167.484 150.431 um
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  lvs          7 of 7 items passed, 1598 s
    FAIL  drc          3 of 4 items passed, 2964 s
          fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row fst_top:drc:rule/V0.M1.AUX.3: remove the row
          note: the deck ran on 131 of the die's 651 windows; --seed draws others
    FAIL  levels       2 of 4 items passed, 0 s
          fail pending/fst_su: nothing fails under the pending row fst_top:levels:fst_su: remove the row
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row fst_top:record: remove the row
    SIGNOFF FAIL fst_top (not signed off): 24 passed; failed: drc, slack, electrical, levels, record; open: routing

2. Figures
==========

The main figures are given below, at SS for setup and at FF for hold.

==============================  ============  ============  ==================
Figure                          run 010       run 015       Limit
==============================  ============  ============  ==================
Die (um)                        227.2 x 299   209.92 x 299
Setup slack, func, SS (ps)      +7.3          -181.1        0
Setup slack, func, TT (ps)      n/a           -15.3         0
Hold slack, FF (ps)             +9.7          +8.9          0
Pins over the slew limit        0             9             0
Clock latency, top (ps)         n/a           374
Port register skew (ps)         n/a           18.4
IR drop                         0.32%         0.40%         2.0%
Placed cells, top               21,998        23,146        18,000 a level
Shorts, router                  6             1             0
DRC beyond a stock block's      2             0             0
==============================  ============  ============  ==================

The ``cells`` limit counts the synthesized netlist (7,602 cells), which the
``size`` check passed.

3. Misses
=========

The setup miss and the nine slew misses have one cause: a few nets that
detailed routing leads far round the west strip, up to the north strip and
back (212 to 272 um of wire for 27 to 82 um of pin spread), because the
strip's vertical tracks are taken. Run 014 (section 5) traces the load on
the strip to the request inputs' hold buffers, which every repair stage added
again, and to the register bank and result alignment that the channel's
density limit moved there. The global route of the same layout met setup
with +51.9 ps.

The short lies at a west pin of ``u_stu``, where the top's wire reaches the
pin beside the STU's own M5 strap. The shorts at the pins of the mirrored
SUs (run 010) are gone.

Three pending rows had nothing left under them and were removed: the DRC
rule V0.M1.AUX.3 of run 010, and the levels and record rows, since the top is
now built on the partitions' signed-off views and the run wrote its figures
to ``runs/signoff.csv``. The misses above were listed in ``signoff/pending``,
and a run of the same checks with ``--only`` then gave them as open.

4. What was run and what was not
================================

Flat timing of the whole hierarchy (``make flat-timing``) read this run's
netlists and parasitics with those of the partitions' runs 014:

::

    flat func  SS setup WNS    -174.0 ps  TNS      -174.0 ps  FAIL
    flat func  SS hold  WNS      11.6 ps  TNS         0.0 ps  PASS
    flat func  FF hold  WNS       8.9 ps  TNS         0.0 ps  PASS
    flat shift SS setup WNS     657.9 ps  TNS         0.0 ps  PASS
    flat shift FF hold  WNS       8.9 ps  TNS         0.0 ps  PASS

The flat setup miss is the same request input path. The IR sum per rail
(``make check-ir``) gave 0.90% on VDD and 0.93% on VSS against 3%, the top
adding 0.38% and 0.40% to the partitions' worst. The scan shift, reset,
SLVT and floorplan checks passed on the routed netlists and layouts.

The DRC deck ran on 131 of the die's 651 windows, as sign-off draws them, so
the other windows were not checked in this run. The macro's timing is
typical-only and derated by 10%, so paths through the macros are estimates.
