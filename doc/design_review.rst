.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. ----------------------------------------------------------------------------

=======================================
Aitne-FST flow-state engine: review
=======================================

1. Findings
===========

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each finding below was shown with a
concrete failing case. The table gives the case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named as in
the testbench's README, and runs as in the run table.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 32-bit stamp aliases: a meter idle for 2^32 + 1,000 cycles sees 1,000
       cycles of credit and marks a legal packet red. After a core reset the
       count restarts below the stored stamps.
     - serious
     - The METER word holds a 61-bit stamp (73 years at 1.0 GHz), rates and
       bursts are 16 profiles per SU, and a stamp later than the count refills
       both buckets. Interface section 4.4.
     - bench run meter; model test of R1
   * - R2
     - A reserved check byte is legal for 2^112 data words, and a reserved
       syndrome plus one more error is miscorrected, silently clearing poison.
     - serious
     - The poison word is one fixed 128-bit pattern with an even syndrome that
       matches no column, matched at distance at most 1 ahead of correction.
       Interface section 5.
     - bench run poison; model tests of the decode
   * - R3
     - A hot word reads a stale copy for k = 1 to 3 and read-during-write data
       for k = 4, so one stored error is counted four times and unknown data
       reaches the counters.
     - serious
     - On any forwarding hit the read's decode outcome is discarded, and data,
       poison and status come from the youngest match. Reset writes skip the
       check. Specification section 3.1.
     - bench run errors (k = 1 to 5); pipeline model
   * - R4
     - Cycle 4 cannot hold correction, forward select and METER refill (about
       945 to 1,155 ps against 920 ps).
     - serious
     - Decode and correction move into cycle 3 with the macro read, and cycle 4
       keeps forward select and refill. Specification section 3.
     - run 004, worst placed paths of cycles 3, 4 and 5 (+78.6, +43.2 and
       +49.5 ps)
   * - R5
     - The macro's typical view gives 1.345 pJ per edge on two clocks, about
       5.4 mW, which sign-off adds to the assumed 1.5 mW.
     - serious
     - The flow and sign-off read a copy of the view made at build time
       without power groups.
     - runs 008 and 009: sign-off power counts 12.0 mW for the SU's eight
       macros and 24.0 mW for the STU's sixteen
   * - R6
     - The STU fills the east side, so each qm_report port meets a partition
       pin with no top buffer.
     - serious
     - A 2 um top column east of the STU holds 16 output buffers and their
       taps.
     - floorplan check; runs 010, 015 and 017, top sign-off electrical has
       no port buffer item, and passes whole in run 017
   * - R7
     - A 1.5% / 1.5% IR split fails at the top, where 48 macros give about
       1.1 W/mm2.
     - serious
     - Partitions 1.0%, top 2.0%, the top fed over pad-sized areas on its M9
       straps, and a project script adds the levels' drops.
     - runs 014, 016 and 017: 0.53% (SU), 0.32% (STU) and 0.38% (top), and
       the project's sum per rail 0.91% at most
   * - R8
     - With scan_en held at 1 the timer passes no edge through the ICG, so the
       flow leaves shift-mode hold into gated flops unrepaired.
     - moderate
     - The flow's SDC leaves scan_en and test_mode free. Only the sign-off
       modes set them.
     - runs 006, 011 and 014: shift-mode hold at FF after the tree, +9.9 ps
       (SU) and +9.5 ps (STU) in run 014
   * - R9
     - A poisoned hot word raises an event every cycle and floods the log and
       a fixed-priority report.
     - moderate
     - Bounded log with first-error capture, overflow flag and lost count.
       Poison hits are counted but not logged. The report takes kinds in order
       and tables in turn within a kind. Interface section 10.
     - bench run report; model test of R9
   * - R10
     - The locked cell ceilings are twice the estimates.
     - note
     - No change. The ceiling guards against a runaway netlist. The size target
       is met by setting LANES after the first synthesis.
     - run 000, cell counts per level
   * - R11
     - The regions summed to 223.2 um against 225 um, and the strip width gave
       56.2%.
     - moderate
     - One width, 227.2 um, and the strip derived from the measured base
       utilization as W x (1 - U/56%), rounded to sites. The partition widths
       were later derived from their routed areas (run 014), which gives a
       die of 209.92 um.
     - floorplan check, base revision only so far

2. Second review
================

A second reading of the plan found four more cases, listed below in the same
form.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - No register reads a table, so the lane counts can be written and reset
       but never read, and a wrong count passes every test.
     - serious
     - An entry read takes one idle slot, travels the pipeline, and leaves the
       corrected word and its kind in holding registers with a done flag.
       Interface section 7.2.
     - bench run registers (entry reads of SU and lane words)
   * - S2
     - With asynchronous reset assertion into synchronous-reset flip-flops,
       the index of a write in flight can be cleared one edge before its write
       enable, writing a valid word to entry 0.
     - serious
     - The reset is synchronized in both directions and distributed with equal
       register depth to every part of the core. Interface section 9.2 and
       specification section 4.
     - bench run reset_core
   * - S3
     - A METER right behind an entry reset of its word (k = 1) took its refill
       from the old profile and stamp.
     - serious
     - When the k = 1 slot is a reset write of the word, the refill takes the
       profile and stamp of the table's reset value. Interface section 4.4.
     - bench run meter; model test
   * - S4
     - Any poison pattern lies at distance 2 from 64 codewords. With zero data
       and two check bits set, a cleared entry with one flipped check bit reads
       as poison and is lost.
     - serious
     - SU words keep bits [119:117] zero, and the poison word sets them, so it
       lies at least 4 bits from every legal SU word. Lane words use all 120
       bits, whose widths the requirements fix, so a legal lane word can lie at
       distance 2 only with bytes of at least 2^61 and packets of at least
       2^53 at once. That residual case stays open.
     - bench run poison; model tests of the decode

3. Review of the 1.1 GHz grade
==============================

The grade of specification section 10 was read against its budgets before
its layouts were made. Three cases were found, listed below in the same form.

.. list-table:: Findings of the grade's review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Port budgets scaled with the period (409, 455 and 500 ps) shrink the
       neighbours' 450, 500 and 550 ps by 9%. A ``qm_report`` path of 360 ps
       inside meets 860 ps against the scaled budget and reaches the queue
       manager 31 ps late.
     - serious
     - The grade keeps the top's port budgets of 450, 500 and 550 ps, which
       leave 429, 379 and 329 ps inside. Specification section 10.
     - sign-off timing of ``fst_top_fast`` with its port budgets, run 025
   * - G2
     - The interface fixes the read address in cycle 2, the write in cycle 6
       and results in cycle 10, so the SU cannot gain a stage. Scaled from
       the 1.0 GHz placement, cycles 3 to 6 fall 9 to 48 ps short at 0.909 ns,
       and the update loop feeds itself, so skew cannot help it. A separate
       refill stage would widen the forwarding window and fail the
       testbench's case at k = 5.
     - serious
     - No stage is added and the window stays. Each stage has a budget at
       0.909 ns (specification section 10.2), and the grade is synthesized at
       its own period. The METER product and the ADD count are restructured
       for the grade (specification section 10.3).
     - the testbench on the grade's RTL and netlists (sign-off of
       ``fst_su_fast``, ``fst_stu_fast`` and ``fst_top_fast``); ``make
       fast-update-match`` and ``make fast-update-proof``; stage slacks
       before and after, runs 025 and 026
   * - G3
     - Both macro clocks take the branch 40 ps early, so the cycle 6 write
       pays 40 ps on top of the macros' 55 ps setup, and +81.6 ps at 1.0 GHz
       becomes -9.3 ps at 0.909 ns.
     - minor
     - Only the read clock takes the early branch in the grade. The write
       clock arrives with the registers, and delay cells pay the hold on the
       write pins. Specification section 10.4.
     - sign-off timing of ``fst_su_fast`` and ``fst_stu_fast`` at the macro
       write pins, run 025

4. Review of error injection
============================

Error injection (specification section 11, interface section 7.3) was read
against the plan by one reader before its RTL and layouts were made. Every
error path of the block (correction and write-back, uncorrectable words and
poison, poison hits, the counters, the log, the default action and
``qm_report``) is reached in release 1.1 only by a real memory error, so
bring-up, production test and field diagnostics cannot exercise them. That is
the reason for the change. The reader found the outcome classes complete (of
256 FLIP values, 1 zero, 8 check-bit, 120 data-bit and 127 even patterns), no
partition pin needed, chains of at most 845 flops in an SU and 515 in the
STU, and utilization up by 0.1 to 0.2 points. Five findings are listed below.

.. list-table:: Findings of the review of error injection
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - SU 0 with a reset value whose bits 63:61 are set and FLIP 0x7F, the
       pattern of data bit 119. The decode corrects bit 119, so the word is
       written back with reserved bit 119 set, two bits from the poison word
       whose check byte it shares. A later error in bit 117 or 118 then reads
       as a poison hit, and every update keeps bit 119.
     - serious
     - SU tables clear bits [119:117] of every word with odd parity, which is
       every corrected word, so FLIP 0x7F, 0xFE and 0xFD give a corrected
       event with the data unchanged. The poison match still uses the word as
       read. Interface sections 5.2 and 7.3, specification section 11.1.
     - bench injection runs (reserved-bit patterns on every SU table, then an
       entry read and an update at distance 5); model test of the reserved
       bits
   * - I2
     - An XOR after the encoder adds a gate level to the write stage. In the
       grade's SU the check trees take 63 data bits in six XOR levels, and
       run 026 measured +87.4 ps routed in cycle 6 at 0.909 ns.
     - serious
     - FLIP enters each check bit's tree as its 64th leaf, gated by the
       reset-write kind, so the six XOR levels stay. The ECO takes each tree
       from the new synthesis. Setup repair at SS on new and touched logic is
       allowed and listed. Specification section 11.
     - the write stage's routed slack before and after at every ECO'd level
       (run records of the ECO)
   * - I3
     - New flops add scan hops, register-bus paths and load on a clock leaf,
       while the released hold margins are +8.4 to +9.1 ps. The macros' write
       pins need 55 ps of hold after derate, and the grade's write clock has
       no lead to pay it.
     - serious
     - Hold repair at FF and setup repair at SS in both modes, with the
       flow's margins, on every new or touched path. New flops enter at the
       ``scan_out`` end of a chain. Specification section 11.2.
     - shift hold, the scan shift simulation, the four-state reset and flat
       timing of every ECO'd product; chain lengths in the run records
   * - I4
     - The plan signed off the released names and held the layout with a
       check of the project's own, which duplicates sign-off's ``[frozen]``
       check and leaves the released levels without their own sign-off. Its
       released start was a rebuild with nothing stored to compare.
     - serious
     - The released configurations stay. Each ECO'd level has its own
       configuration ``NAME_inj`` with the same limits and a ``[frozen]``
       table against its released database, the ECO's removed cells and new
       flops under ``except``. Committed checksums of each released routed
       DEF and netlist, and the committed ``except`` list, are held by
       ``[[rebuilt]]``.
     - SIGNOFF PASS of every ``NAME_inj`` and every released configuration
       in the release run
   * - I5
     - A stored word within one bit of the poison word is a poison hit
       whatever FLIP is, and a lane reset value equal to the poison data
       turns nine FLIP values into poison. The top's decode changes, so the
       top is in the ECO. An ENABLE left set by an interrupted driver would
       inject into every word of the next entry reset.
     - minor
     - The rule is stated generally (interface section 7.3). The top is
       ECO'd and reads the ECO'd partitions' views, and partition ECO cells
       stay 2 um inside the core. ENABLE clears itself at the first injected
       write of its table.
     - bench injection runs (lane with the poison data and single-bit FLIP
       values; arm then core reset; range reset); DRC and LVS of each merged
       top by sign-off
