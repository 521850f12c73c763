.. ----------------------------------------------------------------------------
.. specification.rst : Aitne-FST flow-state engine specification
.. ----------------------------------------------------------------------------

=================================================

Aitne-FST flow-state engine: specification
=================================================

1. Design
=========

Aitne-FST keeps the per-flow state of one match-action stage of a switch. Every
clock cycle it accepts one request word and applies four state updates, one in
each stateful unit (SU), and one counter update in each lane of the statistics
unit (STU). A fixed 10 cycles later it returns one result word. Each stored word
is a 128-bit codeword of a single-error-correcting, double-error-detecting
(SECDED) code with 120 data bits.

The block runs at 1.0 GHz on ASAP7. It is built in three levels.

.. table:: Levels

   =========  ==========  ===============  =====================  =========
   Level      Module      Instances        Cells (estimate)       Macros
   =========  ==========  ===============  =====================  =========
   Top        fst_top     1                9,000 of its own       none
   SU         fst_su      u_su0 to u_su3   24,000 each            8 each
   STU        fst_stu     u_stu            21,000 at 2 lanes      8 a lane
   =========  ==========  ===============  =====================  =========

SU and STU are hardened partitions, and no level takes a parameter. The
number of lanes ``LANES`` (1 to 3, default 2) is a constant of ``fst_pkg``,
set at compile time by the macro ``FST_LANES``, so that the top and the STU
are always built with the same value. Tables are numbered 0 to 3 for the SUs
and 4 to 3 + ``LANES`` for the lanes.

2. Partitions
=============

The partitions exchange slots, results and register accesses with the top.
Every partition port except the clock, reset and scan ports is registered
inside the partition next to its pin. The SU ports are listed below.

.. table:: fst_su ports

   ===============  ===  =====  ===================================================
   Port             Dir  Width  Function
   ===============  ===  =====  ===================================================
   clk              in   1      core clock
   rst_n            in   1      distributed core reset (section 4)
   scan_en          in   1
   test_mode        in   1
   scan_in          in   4
   scan_out         out  4
   in_kind          in   2      slot kind: 0 idle, 1 update, 2 reset write, 3 read
   in_op            in   2      op of an update slot
   in_index         in   9
   in_operand       in   64
   cfg_sel          in   1      register access to this partition
   cfg_write        in   1
   cfg_addr         in   8      word address (section 2.1)
   cfg_wdata        in   32
   cfg_rdata        out  32
   out_kind         out  2      slot kind of the result
   out_status       out  3      {flag, kind[1:0]}
   out_value        out  64
   out_index        out  9
   ===============  ===  =====  ===================================================

The STU has the same clock, reset, scan, slot kind and register ports. Its
other ports are listed below.

.. table:: fst_stu ports besides those shared with the SU

   ===============  ===  ==========  ==============================================
   Port             Dir  Width       Function
   ===============  ===  ==========  ==============================================
   in_lane_enable   in   LANES       lanes that take part in the slot
   in_index         in   9*LANES
   in_length        in   16*LANES
   out_status       out  2*LANES     kind[1:0] of each lane
   out_index        out  9*LANES
   qm_in            in   16          east report from the top's arbiter
   qm_out           out  16          the same one cycle later, at the east edge
   ===============  ===  ==========  ==============================================

2.1 Partition register window
-----------------------------

The top passes accesses to partition registers over its register bus with a
word address. The SU window is given below.

.. table:: SU register window

   ==========  ==================================
   Address     Register
   ==========  ==================================
   0x00-0x03   RSTVAL0 to 3
   0x04-0x07   ERD holding data 0 to 3
   0x08        ERD holding kind
   0x0C        TIME_LO (loads the count)
   0x0D        TIME_HI (stages, and returns the kept bits)
   0x40-0x7F   profiles: 0x40 + 4p + field (CIR, PIR, CBS, PBS)
   ==========  ==================================

The STU window has RSTVAL0 to 3 of lane l at 8l to 8l + 3, and the holding data
and kind of the last entry read at 0x20 to 0x24.

3. Pipeline
===========

The schedule of an SU slot is given below. Cycle 0 is the request's cycle at
the port.

.. table:: SU schedule

   =====  ================================================================
   Cycle  Work, and the register at its end
   =====  ================================================================
   0      request at the port, top input register
   1      route to the SU, SU input register
   2      address and bank enable to the macros, captured by the macros
   3      macro read, bank select, decode and correction, read register
   4      forward select and METER refill, operand register
   5      update, result register
   6      encode, write edge at the end; SU output register
   7      top result register
   8      alignment register
   9      action, output register
   10     result at the port
   =====  ================================================================

An STU slot runs one cycle later, from a second top register in cycle 1 to its
write edge at the end of cycle 7 and its output register at the end of cycle 7.
Its status joins the SUs' in cycle 9. The result of a request at the port in
cycle 0 is at the port in cycle 10, within the limit of 12.

3.1 Forwarding window
---------------------

Call k the distance in slots between an update and an older slot on the same
word. The older slot writes at the end of cycle c - k + 1, where c is the
update's cycle 5, and the update's read address is captured at the end of
cycle c - 3. The write is therefore seen by the read only for k > 4. For
k = 1 to 4 the older slot's word is forwarded to the update, and the read is
not used. For k = 4 the write and the read fall on the same edge, and the read
returns unknown data, which is never used.

The youngest match wins. On a match the read's decode outcome is discarded:
there is no event, no count and no poison decision, and the kind is 3 if the
forwarded word is poisoned and 0 otherwise. An entry-reset write and an entry
read take part in forwarding like an update.

3.2 METER refill
----------------

The refill of interface section 4.4 is computed in cycle 4. For each of CIR
and PIR, F(now) - F(s) equals (elapsed * R + (s * R mod 1024)) >> 10, with
elapsed = now - s, whenever step 2 applies. Only the low 10 bits of s * R and a
36 by 17 bit product are needed, so no 61-bit multiplier is built. The product
is registered in carry-save form and added up in cycle 5 beside the k = 1
bypass, then added to the bucket, saturated to the burst, compared with the
length and reduced. When the k = 1 slot is a reset write of the same word, the
rate and stamp come from the reset value, and behind a k = 1 update the stamp
is now - 1, modulo 2^61. Both matches are known from registered index compares
before cycle 4.

3.3 Table pipeline
------------------

Every table, in the SU and in each STU lane, is one ``fst_table``. It holds the
eight macros and the shared part of the schedule above: the macro address in
cycle 2, the read register in cycle 3, forward select in cycle 4, the k = 1
bypass and the result register in cycle 5, and the encode, write and history
registers in cycle 6. The update logic itself lies outside it, so each unit
adds its own between ``update_data`` and ``update_result``. The index compares
for k = 1 to 4 are made in cycle 3 and registered, so forward select and the
bypass are driven by registers only. The ports are listed below.

.. table:: fst_table ports

   ================  ===  =====  =====  =================================================
   Port              Dir  Width  Cycle  Function
   ================  ===  =====  =====  =================================================
   clk               in   1             core clock
   rst_n             in   1             the partition's registered reset
   scan_en           in   1             test enable of the clock gates
   slot_kind         in   2      2      slot kind; a slot that does not touch the table
                                        is idle (NOP op, disabled lane)
   slot_index        in   9      2      entry index
   select_kind       out  2      4      slot kind
   select_data       out  120    4      word chosen among k = 2 to 4 and the read
   select_error      out  2      4      its kind: 0 or 3 when forwarded, else the decode's
   select_k1_reset   out  1      4      the k = 1 slot is a reset write of the same word
   select_k1_update  out  1      4      the k = 1 slot is an update of the same word
   candidate_data    out  4x120  4      read word, then the k = 2, 3 and 4 results
   candidate_select  out  4      4      one-hot choice among them
   update_kind       out  2      5      slot kind
   update_data       out  120    5      input word of the update, after the k = 1 bypass
   update_poison     out  1      5      that word is poisoned: the update is suppressed
   update_result     in   120    5      new word of an update slot
   reset_value       in   120    5      word written by a reset slot
   write_kind        out  2      6      slot kind
   write_index       out  9      6      entry index
   write_data        out  120    6      word written, unless poisoned
   write_poison      out  1      6      the poison word is written
   write_error       out  2      6      error kind of the slot, 0 for a reset slot
   ================  ===  =====  =====  =================================================

A reset slot writes ``reset_value`` and is not read. An entry read writes back
``update_data`` and an update writes ``update_result``. Both write the poison
word when ``update_poison`` is high.

The METER refill works on the candidates rather than on ``select_data``. It
looks up the rates and subtracts the stamp of every candidate at once, and the
one-hot choice, a register, then picks the results. The product of rate and
elapsed time is registered in carry-save form and added up in cycle 5 beside
the bypass. Behind a k = 1 update the refill needs the profile of that
update's input word, which is the k = 2 candidate when this slot matches k = 2,
and otherwise the update's own choice of the previous cycle.

4. Clocks and resets
====================

The clocks and modes are those of the interface (section 9.1). ``rst_n`` passes
a two-stage synchronizer (``fst_reset_sync``) clocked by ``clk``, which asserts
and releases synchronously, then one distribution register in the top and one
more register at each user: every SU and each region of the top. Their
flip-flops take the reset four edges after the edge that sampled ``rst_n``.
The STU registers its ``rst_n`` twice and takes the reset one edge later, as it
takes its slots one cycle later, so that a core reset cuts every table after
the same slot. Otherwise an entry-reset write that had reached the SU write
ports would be written in the SUs and lost in the lanes. The partitions'
``rst_n`` port carries the output of the top's distribution register. ``presetn`` passes its own
two-stage synchronizer clocked by ``pclk``. No flip-flop has an asynchronous
clear, because no ASAP7 scan flip-flop has one, and because an asynchronous
assertion could stop some registers one cycle before others and corrupt a
write in flight.

4.1 Register handshake
----------------------

The bridge on ``pclk`` takes a transfer when ``apb_psel`` is high and it is
idle. It captures the address, direction and write data into holding
registers, which have no reset and are loaded only while its synchronized copy
of ``ack`` is low, and then raises ``req``. It raises ``apb_pready`` only in an
access phase, so ``apb_penable`` needs no decoding. On the core side,
``fst_reg_port`` acts on ``req`` only after it has seen ``req`` low since its
own reset, and that seen-low flag is also the ready state sent back to the
bridge. It copies address, direction and data when it issues the access to the
register block, performs it once, holds the read data and error stable and
raises ``ack``. If ``req`` falls during the access, it sends no ``ack``. The
bridge completes the transfer when it sees ``ack`` and drops ``req``, and the
core drops ``ack`` when it sees ``req`` low. Each direction and the ready state
pass a two-flop synchronizer (``fst_sync``) without reset. While the
synchronized ready is low, the bridge ends a transfer at once with
``apb_pslverr`` and drops ``req``.

After ``presetn``, and after a transfer that ended because ready fell, the
bridge waits 7 ``pclk`` cycles before it takes the next transfer. Without this
wait, a late ``ack`` of the abandoned access could complete the next transfer.
Simulation found that case at clock ratios of 1.35 and 2, and the protocol
model found it for ratios below 4 (models document, section 4.2). With the
wait, directed and random simulation passes at ratios from 1 to 10, and any
length of core reset. The protocol model covers the ratio of 4 and more, which
holds in the functional mode. No APB transfer or reset may take place in the
shift mode.

Register accesses to a partition travel over the register bus (``cfg_sel``,
``cfg_write``, ``cfg_addr``, ``cfg_wdata``) with a fixed latency. Each
partition registers the bus at its pins and returns ``cfg_rdata`` from a
register next to its pins, so the top takes the read data a fixed number of
cycles after the access. A TIME_LO or TIME_HI write goes to all four SUs in the
same cycle.

4.2 Clock gating and scan
-------------------------

The wide pipeline registers, the forwarding history and the register bank are
clock-gated by ICG cells behind the wrapper ``fst_clock_gate``, whose test
enable is ``scan_en``. Every flip-flop is a scan flip-flop except the first
stages of synchronizers. No chain mixes clocks. The chains are listed below.

.. table:: Scan chains

   ===============  ===================  ===========
   scan_in bits     Chains               Clock
   ===============  ===================  ===========
   [4i+3:4i]        SU i, 4 chains       clk
   [19:16]          STU, 4 chains        clk
   [23:20]          top, 4 chains        clk
   [24]             top, 1 chain         pclk
   ===============  ===================  ===========

5. Memories
===========

Each table is built from eight ``fakeregfile_128x64`` macros of the ASAP7
platform, each 128 words of 64 bits with one read and one write port. Index
bits [8:7] select one of four banks, and each bank is a pair of macros for
bits [63:0] and [127:64]. Only the selected bank is enabled. Every write is a
full word, so the write mask is tied to all ones. Each macro sits behind the
wrapper ``fst_sram_128x64``, which ties both macro clocks to ``clk``. The
project's own model of the macro returns unknown data on a read of the address
that is written at the same edge. The design uses 4 x 8 + 2 x 8 = 48 macros.

6. Floorplan
============

The die is a rectangle of 209.92 x 299 um. The SUs form a 2 x 2 array on the
west and the STU spans the full height of the east side. The widths across the
die are given below, west to east.

.. table:: Die widths

   ==================  =========  ==========================================
   Region              Width um   Contents
   ==================  =========  ==========================================
   West strip          10         request input registers
   SU column           72.684     two SUs
   Vertical channel    10         clock trunk, resets, register bus
   SU column           72.684     two SUs
   Gap                 2          power and keep-out
   STU                 40.554     lane 0 north, lane 1 south
   East column         2          qm_report output buffers and their taps
   ==================  =========  ==========================================

Vertically, a 7.43 um south strip, 136.08 um of SU, a 11.98 um horizontal
channel, 136.08 um of SU and a 7.43 um north strip add up to 299 um. An SU is
504 rows of 0.27 um, an even number, so mirrored copies keep the rail order.
Its eight macros stand in two columns of four, 4 x 33.6 = 134.4 um high, with
their pins facing the logic between them. Every SU signal pin lies on the edge
that faces the horizontal channel, and the SUs are placed R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east), so every clock pin sits at
the corner nearest the die centre. The STU's pins lie in a 30 um gap at
mid-height, requests and status on its west edge and ``qm_out`` on its east
edge.

The first outline was sized from the estimates of 0.15 um2 a cell and
280.9 um2 a macro, at 77 um for the SU and 49.2 um for the STU. Both units
came out smaller than their estimates, and their routed area (cells and
macros) filled 53% and 43% of that outline. The widths were therefore derived
again from the routed area A and the height H as A / (U x H) for the target
utilization U, and rounded to a multiple of 16 sites (0.864 um). That step is
also a whole number of M5 tracks (0.096 um), so the east macro column and the
mirrored copies at the top keep their track alignment. The SU's 5,506 um2
give 72.25 um, rounded up to 72.684 um, and the STU's 6,258 um2 give 40.26 um,
rounded up to 40.554 um. The measured utilization on this outline is given in
the floorplan document and the physical design document. The height is set by
the macro columns and does not change.

6.1 East revision
-----------------

The ``east`` revision gives up a strip of the STU's east side to the block
east of it. The strip is the width that takes the STU from its base
utilization U to 56%, W x (1 - U / 56%), since the cell and macro area stays
the same while the width shrinks. U is measured by the project's floorplan
check on the base STU's routed layout, the same measure that judges the 56%:
6,235 um2 of cells and macros on 40.554 x 298.89 um, or 51.44%. The strip is
then 40.554 x (1 - 51.44 / 56) = 3.301 um, rounded to 61 sites of 0.054 um,
3.294 um.

.. table:: Outlines of both revisions

   ==================  ===================  ===================
   Outline             base (um)            east (um)
   ==================  ===================  ===================
   Die                 209.92 x 299.0       206.626 x 299.0
   STU                 40.554 x 298.89      37.26 x 298.89
   SU                  72.684 x 136.08      72.684 x 136.08
   ==================  ===================  ===================

The STU keeps its west edge and its west pins. Its east macro column and its
``qm_out`` pins move west with its east edge, the pins in the same order and
at the same heights. The die's east edge and the 2 um east column move in by
the strip, and the ``qm_report`` pins keep their order and heights. The SUs,
their places and orientations, and every north, south and west pin of the
die are the same in both revisions. The RTL and the SU layouts are the
base's, and the STU and the top are laid out again.

7. Timing budgets
=================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets, 30 ps of setup and 8 ps of hold uncertainty. Of the 1,000 ps
period, 970 ps remain after uncertainty, and about 920 ps of path after the
late derate. The budgets across boundaries are given below.

.. table:: Path budgets

   =========================  =================================================
   Path                       Budget
   =========================  =================================================
   Request input              450 ps outside, so the input register sits within
                              20 um of its pin in the west strip
   Result output              500 ps outside, output registers in the north
                              strip within 30 um of their pins
   qm_report output           550 ps outside
   APB                        4 ns outside, in and out, against pclk
   Partition ports            600 ps outside the partition and 400 ps inside,
                              registered on both sides
   Macro read (cycle 3)       240 ps clock to output after derate, about 60 ps
                              bank select, about 375 ps decode and correction
   Forward select and refill  about 500 to 715 ps (cycle 4)
   Update loop (cycle 5)      2:1 bypass, update logic, result register
   =========================  =================================================

A partition port budget splits one stage between the top register, the wire
across a channel of at most 12 um plus the run to the pin, and the partition's
pin register. 600 ps outside covers the top's clock to output (about 60 ps),
up to 150 um of buffered wire (about 300 ps) and margin. 400 ps inside covers
the run from the pin to its register next to the pin. Macro inputs need 55 ps
of hold after derate. Their clock pins take a branch about 40 ps earlier than
the registers that launch into them, which the read path can afford. The
partitions' insertion delay is about 200 ps, and the top gives its own
registers that latency so that partition boundaries see less than 30 ps of
skew.

Flip-flops and clock buffers are LVT. Timing repair may use SLVT up to 25% of
the cells, inside the limit of 32%.

8. Power
========

Each partition carries M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 to M9 over the whole die and is fed over pad-sized
areas on the M9 straps. Every macro is taken to draw 1.5 mW, so the 48 macros
give 72 mW on about 0.068 mm2 of die. The static IR-drop limit of 3% per rail
is shared as 1.0% inside the partitions and 2.0% in the top, because the drops
of the levels add, and a project script adds the two.

9. Verification and sign-off
============================

The interface document and a Python reference model come first. Two protocol
models, one of the update pipeline and one of the register handshake, are
checked before the forwarding logic is written. The top-level testbench is
self-checking, is written from the interface document alone, and tests every
partition where it stands. One of its runs is a sustained workload with a
request every cycle, which measures throughput and latency and gives the
activity for power.

The sign-off command is configured for ``fst_su``, ``fst_stu`` and ``fst_top``.
Project scripts cover what it does not measure: scan shift through every
chain, a four-state reset simulation, flat timing of the whole hierarchy,
SLVT share, utilization, channel widths and the IR drops of the levels added
per rail.

10. 1.1 GHz grade
=================

The grade ``fast`` is the base revision built for a 0.909 ns core clock. A
pipe then keeps line rate down to 72-byte frames, since 800 Gb/s over 92 bytes
on the wire (frame, preamble and gap) is 1.087 Gpps, one packet per cycle. The
grade has the base's function, latency and throughput, its outlines, partition
places, macro places and orientations, and its die pins, so the chip's
floorplan is the same for both grades. It is laid out again from a copy of the
sources with the patches in ``eco/fast/``, in a build folder of its own, and
the 1.0 GHz revisions are built and signed off as before. The grade covers the
base floorplan only. The items that differ are given below.

.. table:: The grade against the base

   ===========================  =====================  =========================
   Item                         ``base``               ``fast``
   ===========================  =====================  =========================
   ``clk`` period               1.000 ns               0.909 ns
   Setup, hold uncertainty      30 ps, 8 ps            the same
   OCV                          5%                     the same
   ``req_*`` input delay        450 ps                 450 ps
   ``res_*`` output delay       500 ps                 500 ps
   ``qm_report`` output delay   550 ps                 550 ps
   APB and scan shift           100 MHz, 4 ns          the same
   Partition ports              600 ps out, 400 in     545 ps out, 364 in
   Macro clocks                 both 40 ps early       read 40 ps early, write
                                                       with the registers
   Assumed macro draw           1.5 mW                 1.65 mW
   Sign-off configurations      ``fst_su``,            ``fst_su_fast``,
                                ``fst_stu``,           ``fst_stu_fast``,
                                ``fst_top``            ``fst_top_fast``
   ===========================  =====================  =========================

The port budgets are the neighbours' own delays, which do not shrink with this
block's clock, so they stay as at 1.0 GHz. After 30 ps of uncertainty they
leave 429 ps inside the block for requests, 379 ps for results and 329 ps for
``qm_report``. The macro draw scales with the clock, and the IR-drop shares of
section 8 are unchanged.

10.1 Partition ports
--------------------

The partition budgets keep the base's split of one stage, 60% outside and 40%
inside, so 545 ps outside and 364 ps inside at 0.909 ns. Outside, 545 ps
covers the top register's clock to output (about 60 ps) and up to 150 um of
buffered wire (about 300 ps), with 185 ps of margin where the base had 240 ps.
Inside, 364 ps covers the run from the pin to the register next to it, which
is under 150 ps in every partition.

10.2 Stage budgets
------------------

Of the 909 ps period, 879 ps remain after uncertainty and about 837 ps of path
after the late derate. A register's setup leaves about 810 ps to its data
input, and a macro write pin, with its 55 ps of setup after derate, about
790 ps. The stages of cycles 3 to 6 keep their work, since the interface fixes
the read address in cycle 2, the write in cycle 6 and the forwarding window of
section 3.1. Their budgets at 0.909 ns are given below.

.. table:: Stage budgets at 0.909 ns

   ==========================  ====================================================  ======
   Stage                       Work, estimated at the slow corner                    Budget
   ==========================  ====================================================  ======
   SU 3, read and decode       macro clock to output 240 ps after derate, from a     810 ps
                               read clock 40 ps ahead; bank select 60 ps; decode,
                               correction and poison match 375 ps
   SU 4, forward select        choice of the read word or the k = 2 to 4 results,    810 ps
                               with poison and status, about 500 ps
   SU 4, METER refill          choice among the six rate and stamp sources, about    810 ps
                               390 ps; 36 by 17 bit carry-save product, 430 ps
                               in six levels, or four in radix 4 (section 10.3)
   SU 5, update loop           k = 1 bypass; carry-save sum, bucket adds with the    810 ps
                               burst and length compares, or the ADD count; color
                               and result muxes, about 800 ps in all
   SU 6, encode and write      SECDED encode about 250 ps; poison mux and the run    790 ps
                               to four banks, about 200 ps
   STU 4, read and decode      as SU 3                                               810 ps
   STU 5, forward select       as SU 4                                               810 ps
   STU 6, counter loop         k = 1 bypass and the 64-bit and 56-bit adds           810 ps
   STU 7, encode and write     as SU 6                                               790 ps
   ==========================  ====================================================  ======

The update loop feeds itself through the k = 1 bypass, so it cannot borrow
time from a neighbour by clock skew, and the METER refill is the longest
stage. The measured slack of every stage at placement and after routing is in
the physical design document.

10.3 Restructured SU logic
--------------------------

Synthesized at 0.909 ns, the released SU meets its stages only with 6% more
cells and an SLVT share of 31% after repair, against the limit of 32%, and
fills 58% of its outline. Two stages are therefore restructured for the grade
alone, by the patch ``eco/fast/fst_su.patch``, with every cycle at the ports
and the forwarding window unchanged.

- The METER product multiplies by radix-4 digits of the rate, from -2 to 2,
  so nine rows in place of seventeen enter the carry-save tree, which is four
  levels deep in place of six. A negative row is the complement of its
  magnitude, and the one that it lacks fills an empty low bit of the next
  row. The sum and carry parts then add up to the product modulo 2^53, so
  they may exceed it by 2^53, which leaves the 43-bit credit as it is. Below
  a credit of 2^26 the low 26-bit windows of the two parts add up to the
  credit plus 2^26 times their carry out, and the update takes that carry
  off together with the burst and the length.
- The ADD count is the 64-bit add of the word's low bits and the operand,
  beside an increment of the upper 53 bits that the low add's carry selects,
  as the lane update forms its byte count. The 117-bit carry chain leaves the
  update loop.

``make fast-update-match`` drives the base's and the grade's METER and ADD
paths with the same inputs and compares every result, value and flag.

``make fast-update-proof`` proves the two paths equal for every input, in
three parts that chain. The base's sum and carry add up to the rate times
the elapsed time exactly, and the grade's add up to it modulo 2^53. The
grade's update then equals the base's for any pair of products whose totals
meet both conditions, which every real pair does, so the whole path from
rate and elapsed time to result, value and flag is equal. Each part compares
a synthesized netlist with the other side's RTL and with its own RTL. A
single proof of both products and the update together stays undecided.

10.4 Macro clocks
-----------------

Only the macros' read clock takes the early branch in the grade. The read path
of cycle 3 can afford the 40 ps lead, which also pays part of the macros'
hold on the read address. The write clock arrives with the registers that
launch the write data, address and enable, so the cycle 6 write keeps its
whole period, and delay cells on the write pins pay the macros' 55 ps of hold.
The clock-tree script builds one branch for each clock pin, each fed from the
register tree at the point whose arrival comes closest to its lead.

11. Error injection, release 1.2
================================

Release 1.2 adds error injection to each table (interface section 7.3), so
that every error path can be exercised in the chip. The change reaches the
three released products, ``base``, ``east`` and ``fast``, as a functional ECO
of each released routed layout. The released RTL, scripts and sign-off
configurations stay as they are, and make still rebuilds and signs off every
released level. The RTL change is the patch ``eco/inj/fst_inj.patch``, which
make applies to a copy of the sources, after the grade's patches for ``fast``.

11.1 Logic
----------

The logic sits where the register bus and the table already meet, so no
partition pin and no die pin changes.

.. table:: Placement of the new logic

   ====================  ===========================================================
   Level                 Logic
   ====================  ===========================================================
   ``fst_su``            ERR_INJECT at word 0x10 of the register window, nine plain
                         flops on ``clk``; the take in the write stage (cycle 6);
                         the FLIP term as one more leaf of each check bit's XOR
                         tree; bits [119:117] of the decoded data cleared when the
                         parity is odd
   ``fst_stu``           ERR_INJECT of lane l at word 0x04 + 8l, nine flops a lane;
                         the take in the lane's write stage (cycle 7 of the slot)
   ``fst_top``           the register decode of 0x110 + 0x20t, which sends the
                         access to the partition over the existing register bus
   ====================  ===========================================================

The take is the write stage of a reset slot while ENABLE is set, and the
encoder XORs FLIP into the check bits only then. The write data of updates
and entry reads passes the same trees with a zero leaf. Each check bit's tree
takes 63 data bits in six XOR levels, so the 64th leaf adds no level. Its
term is the register's FLIP bit gated by the slot kind, which arrives a gate
or two after the clock, well ahead of the data leaves' deepest paths. The
ECO takes each check bit's tree whole from the new synthesis, with FLIP as
its 64th leaf. A single XOR at a leaf pin of the routed tree did the same
with 17 gates in an SU, but the two trees then group their leaves
differently, and the equivalence of the ECO'd netlist with the new
synthesis was left undecided at the check-bit pins (run 033).

The reserved bits of an SU word are cleared from the decode's parity rather
than its kind. A word with odd parity is either corrected, or a poison hit
whose data is not used, so the result equals the interface's rule, and the
parity tree is the one that the correction of every other bit already waits
for, so cycle 3 gains no level either.

11.2 The ECO stage
------------------

Each released level's routed database is changed by a scripted stage, which
make runs after it has rebuilt that level and checked it against the
released checksums of its routed DEF and netlist. The stage has two parts.

1. ``scripts/eco_patch.py`` reads the released routed netlist and a synthesis
   of the new RTL, made with the release's settings and thread count. It
   simulates both from the same random values on every register, macro,
   partition and port that they share by name, in segments of differing bit
   density so that single addresses of a decode come up, and takes the value
   and the set of leaves of every net. An endpoint (a register's D, a clock
   gate's enable, a macro or partition input, an output port) has changed
   when either differs. Its cone in the new netlist is copied back to the
   first nets that the routed netlist already has, by value and leaves, or
   their complements through one inverter. Where the change is exactly one
   net of the new netlist and the old cone stays whole, as for the register
   read data, that net joins the endpoint through one XOR at its pin
   instead. New registers keep their names from synthesis.
2. ``flow/eco.tcl`` applies that patch to the released database: it removes
   the filler, adds the gates and registers, moves every changed endpoint to
   its new net, and sweeps the gates left without a load. New cells go to the
   mean place of the pins they join, at least 2 um inside the core, so that
   the band along the edges in which the top's routing abstract shows the
   partition's shapes keeps its wiring; the placer then legalizes them with
   every other cell locked. A new register is a scan flop on the leaf net of
   the nearest register on the ungated clock, and enters its partition's
   chain whose ``scan_out`` end lies nearest, ahead of the port buffer, so no
   existing hop changes. Setup at the slow corner and hold at the fast corner
   are repaired with the flow's margins on new and touched nets alone, every
   other cell and net being held, then the touched nets are routed again,
   repaired once more on extracted wires, and filled.

The stage lists every cell it added or removed and every net it touched in
``eco_cells.txt``, and the sign-off configuration ``NAME_inj`` of each level
holds the released placement, pins, outline and clock tree with those cells
under ``except``.
