.. ----------------------------------------------------------------------------
.. 017_top_signoff.rst : whole sign-off of the top with the routed margin
.. ----------------------------------------------------------------------------

======================================================
Run 017: whole sign-off of the top with routed margin
======================================================

The top of commit c2375f9, with the STU's straps moved in (run 016) and the
routed setup repair aimed at 25 ps, was built by ``make top-gds top-views
PARTITIONS_BUILT=1 NUM_THREADS=8`` on the partition views of runs 014 (SU)
and 016 (STU), and judged by one whole sign-off run with ``--record``
(47 minutes). It passes..

1. Verdict
==========

::

    PASS  electrical   13 of 13 items passed, 134 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  routing      5 of 5 items passed, 310 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  lvs          7 of 7 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 2823 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 133873 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS fst_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Figures
==========

The main figures are given below, at SS for setup and at FF for hold, beside
those of run 015.

==============================  ============  ============  ==================
Figure                          run 015       run 017       Limit
==============================  ============  ============  ==================
Setup slack, func, SS (ps)      -181.1        +21.2         0
Setup slack, func, TT (ps)      -15.3         +160.9        0
Hold slack, FF (ps)             +8.9          +9.6          0
Pins over the slew limit        9             0             0
Clock latency, top (ps)         374           388
Port register skew (ps)         18.4          31.3
IR drop                         0.40%         0.38%         2.0%
Placed cells, top               23,146        24,705
Router markers                  3             0             0
Shorts at sign-off              1             0             0
==============================  ============  ============  ==================

The ``cells`` limit (18,000) is judged on the synthesized netlist (7,602
cells), which passed.

3. Project checks
=================

Flat timing of the whole hierarchy (``make flat-timing``) read this run's
netlist and parasitics with those of the partitions' runs:

::

    flat func  SS setup WNS      28.2 ps  TNS         0.0 ps  PASS
    flat func  SS hold  WNS      18.4 ps  TNS         0.0 ps  PASS
    flat func  FF hold  WNS       8.8 ps  TNS         0.0 ps  PASS
    flat shift SS setup WNS     669.0 ps  TNS         0.0 ps  PASS
    flat shift FF hold  WNS       8.8 ps  TNS         0.0 ps  PASS

The IR sum per rail (``make check-ir``) gave 0.86% on VDD and 0.91% on VSS
against 3%.The scan shift (25 chains, 17,900 flops), four-state reset on the RTL
and the netlists, SLVT share and floorplan checks passed on the routed
layouts.

4. What was not checked, and what stays weak
============================================

- The DRC deck ran on 131 of the die's 651 windows, as sign-off draws them.
  The other windows were not checked.
- The port register skew of 31.3 ps is over the plan's aim of 30 ps. Sign-off
  passes it.
- The west strip still carries eight nets that detailed routing leads far
  round and the over-padded request inputs (runs 014 and 016). Timing met
  with a routed setup margin of 25 ps; the next layout change there can
  bring the misses back.
- The figures rest on the macro's typical-only view, derated by 10%, so
  paths through the macros are estimates.
- This run and those of the partitions were started by hand, each with the
  command that ``make signoff`` runs. ``make signoff`` itself, from a clean
  checkout and end to end, has not been run.
