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

SU and STU are hardened partitions. The STU parameter ``LANES`` (1 to 3,
default 2) sets the number of lanes. Tables are numbered 0 to 3 for the SUs and
4 to 3 + ``LANES`` for the lanes.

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

The refill of section 4.4 of the interface is computed in cycle 4 from the word
that forward select chose. For each of CIR and PIR the stage forms the low 54
bits of now * R and of s * R, shifts each right by 10 and subtracts them modulo
2^44. The product now * R minus R gives the credit for s = now - 1 without
another multiplier. When the k = 1 slot is a reset write of the same word, the
multiplier inputs take the profile and stamp of the reset value instead; that
match is known from the index compares before cycle 4. Cycle 5 then holds only
the k = 1 bypass, bucket add, saturation to the burst, the two compares with
the length and the subtractions.

4. Clocks and resets
===================

The clocks and modes are those of the interface (section 9.1). ``rst_n`` passes
a two-stage synchronizer (``fst_reset_sync``) clocked by ``clk``, which asserts
and releases synchronously, then one distribution register in the top and one
more register at each user: every partition and each region of the top. So
every core flip-flop sees the same reset in the same cycle, four edges after
the edge that sampled ``rst_n``. The partitions' ``rst_n`` port carries the
output of the top's distribution register. ``presetn`` passes its own
two-stage synchronizer clocked by ``pclk``. No flip-flop has an asynchronous
clear, because no ASAP7 scan flip-flop has one, and because an asynchronous
assertion could stop some registers one cycle before others and corrupt a
write in flight.

4.1 Register handshake
----------------------

The bridge on ``pclk`` captures the address, direction and write data of a
transfer into holding registers, which have no reset and are loaded only when
the bridge is idle and its synchronized copy of ``ack`` is low. It then raises
``req``. The core acts on ``req`` only after it has seen ``req`` low since its
own reset. It performs the access once, holds the read data and error stable,
and raises ``ack``. The bridge completes the transfer when it sees ``ack``,
drops ``req``, and the core drops ``ack`` when it sees ``req`` low. Each
direction passes a two-flop synchronizer (``fst_sync``). The core's ready state
passes a third synchronizer into ``pclk``. While it is low, the bridge ends a
transfer at once with ``apb_pslverr`` and drops ``req``. ``presetn`` resets the
bridge's control but not its holding registers, and after the reset the bridge
starts a new transfer only when the synchronized ``ack`` is low.

The design relies on one timing fact: the core's synchronizer takes at most
two ``clk`` cycles, which is less than the bridge's shortest restart after
``presetn`` (two ``pclk`` synchronizer cycles and an APB setup phase), since
``clk`` is never slower than ``pclk``.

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
