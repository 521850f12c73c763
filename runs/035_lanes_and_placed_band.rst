.. ----------------------------------------------------------------------------
.. 035_lanes_and_placed_band.rst : LANES at the STU, the placed band
.. ----------------------------------------------------------------------------

==========================================================================
Run 035: LANES passed to the STU, the placed utilization band, sign-off
==========================================================================

Three faults were found after run 034. The top built its STU with two lanes
whatever its ``LANES`` was, the floorplan check let a placed partition lie
four points under its utilization target where its documents say three, and
the interface and other documents misstated or left open some behaviour at
the ports and registers. This run gives the cause and fix of each, shows
that the RTL fix leaves every shipped netlist as it was, and signs off all
sixteen configurations again. Times are UTC on 2026-12-23.

1. LANES at the STU (closed)
============================

1.1 Cause
---------

``rtl/fst_top.sv`` instantiated ``fst_stu`` (``u_stu``) without a parameter,
so the STU kept its default of two lanes whatever the top's ``LANES`` was,
and the lane buses were cut or padded at the instance. At ``LANES`` = 3
table 6 had no registers, counts, entry read, error injection or events.
``LANES`` = 1 worked only because lane 0 lies at the same bits.

1.2 Attempts
------------

1. **``LANES`` passed to ``u_stu``** (commit 32fc41d). The STU then follows
   the top in simulation. Synthesis writes the value on the black-box
   instance (``fst_stu #(.LANES(32'sh00000002)) u_stu``), which a script
   removed after checking it against the STU's default, so that the top's
   netlist stayed byte-identical. The rebuild after that change gave routed
   DEFs and netlists equal to the released checksums at all eight levels of
   release 1.1. Sign-off, started on it at 14:31, failed every STU level:

   .. code-block:: text

      FAIL  design       13 of 14 items passed, 108 s
              fail bench/parameters: 1 overrides of the design's parameters: rtl/fst_top.sv:461 fst_stu #
      ERROR gatesim      0 of 2 items passed, 125 s
              error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/fst_top.sv:461:14:
              Parameter not found: 'LANES'

   The STU is tested where it stands in the top, and its netlist has no
   parameter, so a hardened partition can't take one. The sign-off run was
   stopped at 15:11 after the first partitions.
2. **One lane count for every level** (commit c1deef4). ``LANES`` is a
   constant of ``fst_pkg``, set by the macro ``FST_LANES`` (default 2), and
   neither ``fst_top`` nor ``fst_stu`` has a parameter, so both are always
   built with the same lane count. ``fst_regs`` keeps its parameter, which
   the top sets, since it is not a partition. The script of attempt 1 is
   removed.

1.3 Tests
---------

The testbench and its model build for ``LANES`` = 1 to 3 from the same macro
(commit 4333834, and c1deef4 for the macro), and the new ``lanes`` run
checks the last lane's reset values, counts by entry read, an error injected
through its ERR_INJECT, its counters, the log and ``qm_report``. It uses
ERR_INJECT, so it runs on the RTL of the products with error injection.
``make bench-lanes`` runs it at ``LANES`` = 3 and 1 in the four-state
simulator, in CI. On the RTL before the fix, with the top's parameter set to
3 (the interface's means at the time), it failed:

.. code-block:: text

   MISMATCH cycle 438: read of 260: 00000000, expected 8796a5b4 under mask ffffffff (interface 8.2)
   MISMATCH cycle 2008: entry read of table 6 entry 4: data 000000000000000000000000000000 kind 0,
            expected c35a960f1e2d3c4b5a69788796a5b4 kind 0 (interface 7.2)
   MISMATCH cycle 3908: entry read of table 6 entry 5: data 000000000060c3000000000a5005a5 kind 0,
            expected 000000000000020000000000000096 kind 0 (interface 7.2)
   MISMATCH cycle 5128: read of 1d0: 00000000, expected 800000ce under mask ffffffff (interface 8.2)

After the fix it passes at ``LANES`` = 3 and 1, with either attempt. At
``LANES`` = 2 the twelve runs of ``design.json`` and the twelve of the
products with injection give traces of every request, output and APB signal
identical to those before the testbench change (1,153,626 lines). The other
runs were also run once at ``LANES`` = 3 and 1 on the RTL with injection,
with attempt 1, and passed. They are not in CI.

1.4 The shipped netlists
------------------------

With attempt 2, the synthesized netlists of ``fst_su``, ``fst_stu`` and
``fst_top`` and the reference netlists that synthesis writes for the
equivalence check are byte-identical to the released ones. Sign-off's
``design``, ``bench`` and ``gatesim`` passed at ``fst_stu`` (``--only``, 263
s) and ``design`` and ``equiv`` at ``fst_top`` (53 s).

``make signoff-build`` after the change (15:22 to 15:39) built every level
again from synthesis: the partitions' synthesis stamps read every RTL file,
and a level's layout stages follow its netlist's date as well as its
content. The routed DEF and netlist of each of release 1.1's eight levels
equal the checksums that the ECOs of error injection hold them to
(``eco/inj/released``), after both attempts:

======================  =========================  ========
Level                   Routed DEF and netlist     Result
======================  =========================  ========
``fst_su``              ``build/fst_su``           equal
``fst_stu``             ``build/fst_stu``          equal
``fst_top``             ``build/fst_top/layout``   equal
``fst_stu_east``        ``build/east/fst_stu``     equal
``fst_top_east``        ``build/east/fst_top``     equal
``fst_su_fast``         ``build/fast/fst_su``      equal
``fst_stu_fast``        ``build/fast/fst_stu``     equal
``fst_top_fast``        ``build/fast/fst_top``     equal
======================  =========================  ========

The synthesis of the injection RTL of each product also ran again, and no
ECO patch or ECO stage changed, so the eight ECO'd databases are as before.
No netlist differs, so no ECO is laid out for this change.

2. Placed utilization band (closed)
===================================

With ``--placed``, ``scripts/check_floorplan.py`` added the placed allowance
of 3 points to the tolerance of 1 point below the target, so its band was
four under and one over (run 027 printed ``-4/+1``). The band is now three
under and one over, as the floorplan document states. A new self-test case,
a placed SU at 52.5% against 56%, fails on ``utilization``; the previous
script passed it. The placed partitions of every product, judged with
``--placed --only utilization``:

======================  ==========================  ==========  ========
Product                 Partition                   Placed      Target
======================  ==========================  ==========  ========
``base``                ``fst_su``                  53.7%       56%
``base``                ``fst_stu``                 50.3%       52%
``east``                ``fst_stu``                 54.9%       56%
``fast``                ``fst_su``                  53.5%       56%
``fast``                ``fst_stu``                 50.4%       52%
======================  ==========================  ==========  ========

Each passes. The east product's SU is the base's, and the products with
error injection keep these placements.

3. Documents (closed)
=====================

The interface, the models document, the specification, the physical design
document and the integration notes now state the design's behaviour where
they misstated it: a write of ERST_CTRL or ERD_CTRL while busy is ignored
whole, the bridge waits 7 ``pclk`` cycles after an APB reset or a transfer
that the core's reset ended, an access lasts 5 or 6 ``pclk`` cycles (about
50 core cycles), METER's refill behind an entry read, the clock ratio in
shift mode, and shift-mode timing behind clock gates. They also state the
cycle count after a core reset, a start that writes nothing, ERD_CTRL.done,
TIME_HI staging, the order of register writes against traffic, report turns
and ``qm_report`` around a core reset. No design change.

4. Sign-off of the sixteen levels
=================================

One ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 5"`` of commit c1deef4 in
the working tree, whose build was made from empty on this machine at the
start of this run and rebuilt after each RTL change (section 1.4), with the
levels of release 1.1 named first and no level recording its figures: every
level compared its figures with ``runs/signoff.csv``. Without the release
bars, which the two ``tool:`` rows would fail. It began at 15:39, and the
levels ran three at a time (``-j 5`` each). Worst setup at SS and hold at FF
over both modes:

======================  ========  ========  ======
Level                   Verdict   Setup     Hold
                                  (ps)      (ps)
======================  ========  ========  ======
``fst_su``              PASS      +35.5     +8.4
``fst_stu``             PASS      +62.4     +8.8
``fst_stu_east``        PASS      +62.8     +10.1
``fst_su_fast``         PASS      +38.8     +9.2
``fst_stu_fast``        PASS      +31.4     +9.5
``fst_su_inj``          PASS      +35.5     +8.0
``fst_stu_inj``         OPEN      +62.2     +9.0
``fst_stu_east_inj``    OPEN      +46.9     +9.8
``fst_su_fast_inj``     PASS      +31.6     +9.2
``fst_stu_fast_inj``    OPEN      +32.1     +9.8
``fst_top``             PASS      +108.6    +7.8
``fst_top_east``        PASS      +68.2     +4.8
``fst_top_fast``        PASS      +28.8     +8.9
``fst_top_inj``         OPEN      +108.2    +7.8
``fst_top_east_inj``    OPEN      +61.0     +4.6
``fst_top_fast_inj``    OPEN      +9.4      +8.9
======================  ========  ========  ======

Release 1.1's eight levels give SIGNOFF PASS on the changed RTL, and the two
ECO'd SUs too. Each level's ``record`` check passed, so its figures equal
those recorded by runs 031 and 034. The three ECO'd tops are open on
``levels`` alone, which reads their STUs' open reports. The three ECO'd STUs are open on ``equiv`` alone, under
their ``tool:`` row, which this run tried again with the same sign-off
version (1.6d): the proof again leaves 242 of 2,004 next states undecided
at its default patience and finds none different.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1170 s
           error registers: 242 of 2004 registers' next states are undecided:
           g_lane[0].u_table.read_data_q[0], ... and 237 more [open: tool: ...]
   SIGNOFF OPEN fst_stu_inj (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

.. code-block:: text

   SIGNOFF PASS fst_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS fst_top_east: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fst_top_fast: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF OPEN fst_top_inj (not signed off): 31 passed; open: levels; not applicable: antenna, faults

The levels ended at 19:25 (3 hours 46 minutes). The project's checks of the
six products then passed, 215 of 215 lines and the self-test, and the run
ended at 19:31 with status 0. Release 1.2 stays unmade.
