.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour seen at them
.. ----------------------------------------------------------------------------

=================================================
Aitne-FST flow-state engine: interface
=================================================

1. Function
===========

Aitne-FST keeps the per-flow state of one match-action stage of a switch. Every
cycle it takes one request word, which updates one word in each of four
stateful tables (SU 0 to 3) and one counter word in each statistics lane, and
10 cycles later it returns one result word. Each stored word is a 128-bit
SECDED codeword. The number of lanes ``LANES`` (1 to 3, default 2) is a
constant of the package ``fst_pkg``, set at compile time by the macro
``FST_LANES``, and holds for every level at once. Tables are numbered 0 to 3
for the SUs and 4 to 3 + ``LANES`` for the lanes. Registers are reached over
APB3. Errors are counted, logged and reported on the east port ``qm_report``.

2. Ports
========

2.1 Top ports
-------------

The ports of ``fst_top`` are listed below by die edge. Widths are for
``LANES`` = 2. A field of unit i occupies bits [W*i+W-1 : W*i] of its vector.

.. table:: Top ports

   =====  ==================  ===  =========  ==========================================
   Edge   Port                Dir  Width      Function
   =====  ==================  ===  =========  ==========================================
   West   req_valid           in   1          a request is present
   West   req_su_op           in   8          op of each SU (table 2.3)
   West   req_su_index        in   36         entry index of each SU
   West   req_su_operand      in   256        operand of each SU
   West   req_lane_enable     in   LANES      lane counts this packet
   West   req_lane_index      in   9*LANES    entry index of each lane
   West   req_lane_length     in   16*LANES   packet length in bytes for each lane
   North  res_valid           out  1          a result is present
   North  res_su_value        out  256        value of each SU (section 4.5)
   North  res_su_status       out  12         {flag, kind[1:0]} of each SU
   North  res_lane_status     out  2*LANES    kind[1:0] of each lane
   North  res_action          out  2          action for the packet (section 4.6)
   East   qm_report           out  16         error and poison report (section 10.2)
   South  apb_psel            in   1          APB3 slave
   South  apb_penable         in   1
   South  apb_pwrite          in   1
   South  apb_paddr           in   12         byte address, bits 1:0 ignored
   South  apb_pwdata          in   32
   South  apb_prdata          out  32
   South  apb_pready          out  1
   South  apb_pslverr         out  1
   South  clk                 in   1          core clock
   South  pclk                in   1          APB clock, asynchronous to clk
   South  rst_n               in   1          core reset, active low
   South  presetn             in   1          APB reset, active low
   South  scan_en             in   1          scan shift enable
   South  test_mode           in   1          test mode
   South  scan_in             in   25         scan chain inputs
   South  scan_out            out  25         scan chain outputs
   =====  ==================  ===  =========  ==========================================

All request inputs are sampled at the rising edge of ``clk`` that ends the
request's cycle. When ``req_valid`` is low, the other request inputs are
ignored. There is no backpressure: a request is taken every cycle.

When ``res_valid`` is low, every other ``res_`` output is zero.

2.2 Ops
-------

Each SU takes one op per request, coded as follows.

.. table:: SU op codes

   ====  ======  =====================================================
   Code  Op      Function
   ====  ======  =====================================================
   0     NOP     no access, status and value zero
   1     ADD     counter add
   2     METER   two-rate three-color meter, color-blind
   3     CAS     connection-state compare-and-set
   ====  ======  =====================================================

3. Tables and words
===================

3.1 Storage
-----------

Every table holds 512 words. A stored word is a 128-bit codeword: data bits
[119:0] and check bits [127:120] (section 5). Bits [119:117] of every SU data
word are reserved and are zero in every word that the engine writes, except the
poison word. The STU has no reserved bits.

3.2 Word layouts
----------------

The SU word layouts are given below. Fields not named are kept unchanged by the
op, and are written only by entry resets.

.. table:: SU word layouts

   ======  ==========  ============  ==================================================
   Op      Bits        Field         Meaning
   ======  ==========  ============  ==================================================
   ADD     [116:0]     count         unsigned counter
   METER   [60:0]      stamp         cycle count of the last update (section 4.3)
   METER   [86:61]     tc            committed bucket, bytes
   METER   [112:87]    tp            peak bucket, bytes
   METER   [116:113]   profile       meter profile, 0 to 15
   CAS     [31:0]      state         connection state
   CAS     [116:32]    other         kept
   ======  ==========  ============  ==================================================

A lane word holds ``bytes`` in bits [63:0] and ``packets`` in bits [119:64]
(56 bits).

The stamp is 61 bits wide. At 1.0 GHz it wraps after 73 years, so it never
wraps in service. Its three high-order bits, which a 64-bit stamp would add,
give the reserved bits that keep the poison word distant from every legal word
(section 5.3).

4. Operations
=============

4.1 ADD
-------

The count becomes (count + operand) mod 2^117. The value returned is bits
[63:0] of the new count.

4.2 CAS
-------

The operand holds ``expected`` in bits [63:32] and ``desired`` in bits [31:0].
If state equals expected, state becomes desired and the flag is 1. Otherwise
the word is unchanged and the flag is 0. The value returned is the old state in
bits [31:0], with bits [63:32] zero.

4.3 Cycle count and stamp
-------------------------

Each SU keeps a 61-bit cycle count. All four counts are equal at all times. The
count is 0 in cycle a' + 4 of a core reset (section 9.2), with or without a
request, and increases by 1 every cycle. The stamp ``now`` of a request is the
count in its cycle. Writing TIME_LO loads all four counts at once, in the cycle
in which every register write takes effect (section 8.2).

4.4 METER
---------

The meter follows the two-rate three-color marker in its color-blind form. The
operand's bits [15:0] give the packet length ``L`` in bytes and its other bits
are ignored. Each SU holds 16 profiles, each with a committed rate ``CIR``, a
peak rate ``PIR``, a committed burst ``CBS`` and a peak burst ``PBS``. A rate
is 17 bits in units of 1/1024 byte per cycle (about 7.8 Mb/s at 1.0 GHz). A
burst is 26 bits in bytes.

Credit accrues on an absolute time base, so no fraction of a byte is lost
between updates. For a rate R, define F(t) = floor(t * R / 1024). An update
with stamp ``now`` on a word with stamp ``s`` and profile ``p`` works as
follows.

1. If s > now, or now - s >= 2^36, both buckets become full (tc = CBS, tp =
   PBS). Stamps and the count are unsigned 61-bit values.
2. Otherwise tc becomes min(tc + F_CIR(now) - F_CIR(s), CBS) and tp becomes
   min(tp + F_PIR(now) - F_PIR(s), PBS).
3. If tp < L the color is red and the buckets keep their refilled values. Otherwise, if
   tc < L, the color is yellow and tp decreases by L. Otherwise the color is
   green and both buckets decrease by L.
4. The stamp becomes ``now``. The profile is kept.

The credit F(now) - F(s) is less than 2^43 whenever step 2 applies, so the
hardware computes it modulo 2^44 from the low 54 bits of the stamps.

When the slot just ahead of a METER update (k = 1, section 6.2) wrote the same
word, the refill is taken from an earlier point, because it is computed a cycle
before the bypassed word arrives.

* If that slot was an entry-reset write, the profile and stamp of step 1 and 2
  come from the table's reset value, and the buckets from the bypassed word.
* If it was an entry read, which changes nothing, the refill is as without it.
* If it was an update, s is taken as (now - 1) mod 2^61 and the profile as
  that of the word before that update. The buckets come from the bypassed word.

For a METER update behind a METER update this is exactly the rule above,
because that update stored now - 1 and kept the profile. The rule matters only
when ADD or CAS updates change a meter word, which software should not do.

The value returned holds the color in bits [1:0]: 0 green, 1 yellow, 2 red.

4.5 Result value, status and flag
---------------------------------

Each SU returns a 64-bit value and a 3-bit status {flag, kind}. The kind codes
are given below. They are the same for lanes, which return the kind only.

.. table:: Error kinds

   ====  ===============  ========================================================
   Kind  Name             Meaning
   ====  ===============  ========================================================
   0     clean            the word was read without error, or forwarded clean
   1     corrected        a single-bit error was corrected
   2     uncorrectable    an uncorrectable error; the word is now the poison word
   3     poison hit       the word was already poisoned; the update is suppressed
   ====  ===============  ========================================================

With kind 2 or 3 the update is not applied and the value and flag are zero. The
flag is set only by a successful CAS. A NOP returns value 0 and status 0.

4.6 Action
----------

Each table has a 2-bit default action in the ACTION register (section 8.2):
0 none, 1 forward, 2 drop, 3 copy to CPU. ``res_action`` is the default action
of the lowest-numbered table whose kind is 2 or 3 in this result, or 0 if there
is none.

4.7 Lane update
---------------

An enabled lane adds ``req_lane_length`` to bytes (mod 2^64) and 1 to packets
(mod 2^56). A lane that is not enabled is not accessed and returns kind 0.

5. Error code
=============

5.1 Code
--------

The code is an extended Hamming code. Data bit i (0 to 119) takes the Hamming
position pos(i), the (i+1)-th integer from 3 to 127 that is not a power of
two (pos(0) = 3, pos(1) = 5, pos(2) = 6, pos(3) = 7, pos(4) = 9, and so on).
Check bit j (0 to 6), stored in bit 120 + j, takes position 2^j. Check bit 7,
stored in bit 127, is the overall parity.

* Check bit j (j < 7) is the XOR of every data bit i whose pos(i) has bit j set.
* Check bit 7 is the XOR of the 120 data bits and check bits 0 to 6.

The syndrome s is the 7-bit XOR of the positions of all set bits among data
bits and check bits 0 to 6. The parity p is the XOR of all 128 bits.

5.2 Decode
----------

A read word w is decoded in the order of the table below. The poison match
runs beside the syndrome and takes precedence.

.. table:: Decode

   =====  ============================================  ==============  ============
   Order  Condition                                     Kind            Data used
   =====  ============================================  ==============  ============
   1      w differs from the poison word in at most     poison hit      none
          one bit
   2      s = 0 and p = 0                               clean           w[119:0]
   3      p = 1                                         corrected       w with the
                                                                        bit at
                                                                        position s
                                                                        flipped (s =
                                                                        0: bit 127);
                                                                        in SU tables
                                                                        bits
                                                                        [119:117]
                                                                        zero
   4      s != 0 and p = 0                              uncorrectable   none
   =====  ============================================  ==============  ============

Every position 1 to 127 is used, so order 3 always names one bit. In the
products of release 1.2 an SU table clears the reserved bits [119:117] of
every corrected word, so that a correction never sets them (section 7.3).
Release 1.1 corrects them like any other bit. Both agree on every word that
the engine wrote with at most one bit in error.

5.3 Poison word
---------------

The poison word has data bits 119, 118, 117, 63, 62 and 61 set and all other
data bits clear. Its check bits are those of that data with bits 0 and 1
inverted: 0xBB. As a 128-bit value it is
0xBBE0_0000_0000_0000_E000_0000_0000_0000.

Its syndrome is 3 and its parity 0, so it matches no single-bit error and, on
its own, would decode as uncorrectable. Every legal SU word has bits [119:117]
clear, so it differs from the poison word in at least three data bits, and with
even parity in at least four bits. A legal SU word with one bit error is
therefore at least three bits from the poison word and is corrected, and the
poison word with one bit error is at least three bits from every legal word and
stays poisoned.

A lane word uses all 120 data bits, as the byte and packet counts are fixed at
64 and 56 bits. A legal lane word can lie at distance 2 from the poison word
only if bytes is at least 2^61 and packets at least 2^53 at once. Such a word
with one bit error in the wrong place reads as poison. This residual case is
listed as open in the design review.

5.4 Write-back
--------------

Every active slot writes its word back. A
poisoned slot writes the poison word. Other slots write the new data with its
check bits.

6. Slots and ordering
=====================

6.1 Slots
---------

Each cycle carries one slot through every table. A slot is an update when
``req_valid`` was high in its cycle. A cycle without a valid request may carry
an entry-reset write or an entry read (section 7). An update slot touches every
SU whose op is not NOP and every enabled lane. Every slot that touches a table
reads, decodes, computes and writes back one word of it.

6.2 Latency and order
---------------------

The result of a request at the port in cycle 0 is at the port in cycle 10, with
``res_valid`` high for exactly that cycle. Results leave in request order.

Call k the distance in slots between a slot and an older slot that touched the
same word of the same table (k = 1 for the slot just before). Slots on one word
take effect in slot order, each on the word that the one before it left, at
every distance. The outcome seen by a slot is given below by distance.

.. table:: Outcome by distance to the last older slot on the same word

   ==========  ==============================================  =====================
   k           Word used                                       Kind reported
   ==========  ==============================================  =====================
   1 to 4      the word that the older slot wrote              3 if that word is
                                                               poisoned, else 0
   5 or more   the stored word, decoded (section 5.2)          from the decode
   ==========  ==============================================  =====================

So a stored error is decoded, counted and reported only by a slot with no
older slot on its word within the last four slots, and the next slots on the
word use the corrected (or poisoned) word that it wrote back. A METER update at
k = 1 takes its refill as section 4.4 states. The tables of one slot are
updated independently, and the order of their events is given by section 10.2.

7. Entry reset and entry read
=============================

7.1 Entry reset
---------------

The entry-reset sequencer writes each table's programmed reset value (RSTVAL)
into entries FIRST to LAST of the tables in its mask. It uses only cycles in
which ``req_valid`` is low at the port, one index a cycle in rising order, and
writes all masked tables at one index in the same slot. A request sees an
entry either wholly before or wholly after its reset. Reset writes skip the
decode, so they make no event. Poison is cleared by a reset write and by
nothing else.

The macros are not cleared by any reset. After power-up software must reset
every entry of every table before use.

ERST_CTRL.busy reads 1 from the write that starts a sequence until every write
of it has been done. A write of ERST_CTRL while busy reads 1 is ignored whole.
RSTVAL written while busy may reach any part of the sequence. With FIRST
greater than LAST, or a mask with no existing table, a start writes nothing and
busy stays 0. Mask bits of lanes that do not exist are ignored.

7.2 Entry read
--------------

Software reads one word of one table through ERD_CTRL. The read takes one idle
cycle. It travels the pipeline like an update, takes part in forwarding, counts
and logs errors like an update, and writes the word back unchanged (the poison
word if it was uncorrectable, the corrected word if corrected). The 120 data
bits and the kind are kept in holding registers (ERD_DATA0 to 3, ERD_STATUS).
ERD_CTRL.done reads 0 from the start until they hold the result, and 1 once
they hold it. For a poisoned word the data is that of the poison word.

A pending entry read takes the next idle cycle ahead of the sequencer. A write
of ERD_CTRL while its busy bit reads 1 is ignored whole. A read of a table
number that does not exist completes at once with data and kind zero.

7.3 Error injection
-------------------

The products of release 1.2 can store a word with chosen check bits, so that
every error path can be exercised without a memory fault. Each table has its
own register ERR_INJECT, with an 8-bit mask FLIP over the stored check bits
[127:120] and a one-shot ENABLE. A core reset clears both fields. The release
1.1 products do not have the register, and its address is unmapped there.
ID is the same in both, so software tells them apart by that address.

While ENABLE is 1, the table's next entry-reset write stores the reset value's
data with the reset value's check bits XOR FLIP, and ENABLE clears itself at
that write (cycle 6 of the slot in an SU table, cycle 7 in a lane). So one write of ERR_INJECT with ENABLE set corrupts exactly
one word, the first that the sequencer writes in that table afterwards (the
word at FIRST when the table is in the mask of the next sequence). FLIP keeps
its value and reads back. Updates, entry reads and the write-back of every
slot that decodes never take FLIP, so words in service are never touched. The
reset write itself makes no event.

The decoder of section 5.2 sees the stored word w = {c XOR FLIP, d}, where c
are the check bits of the reset value's data d. Its syndrome is FLIP[6:0] and
its parity the parity of FLIP, so FLIP selects the outcome of the next slot
that decodes the word, unless the stored word lies within one bit of the
poison word (below). The classes are listed below, where pos(i) is the Hamming
position of data bit i (section 5.1).

.. table:: Outcome of the next decode by FLIP

   ====================================  =======  ==============================================
   FLIP                                  Count    Outcome
   ====================================  =======  ==============================================
   0                                     1        clean; the word reads as d
   one bit set, bit j                    8        corrected, check bit j; the word reads as d
   odd weight of 3 or more, FLIP[6:0]    120      corrected at data bit i; the word reads as d
   = pos(i)                                       with bit i inverted, except as below
   even weight, not 0                    127      uncorrectable; the word becomes the poison
                                                  word and later slots are poison hits
   ====================================  =======  ==============================================

FLIP[7] of the pattern of data bit i is 1 when pos(i) has an even number of
ones, so that FLIP has odd weight. For example the patterns of data bits 117,
118 and 119 are 0xFD, 0xFE and 0x7F, and that of data bit 0 is 0x83.

The event of that slot is as for a memory error of the same kind. It is
counted in the table's counter, offered to the log, reported on
``qm_report`` by the rules of section 10, and for an update it sets the
result's kind and the default action of section 4.6. An entry read leaves the
kind in ERD_STATUS and the data in ERD_DATA0 to 3. The slot writes back the
corrected word with clean check bits, or the poison word, as section 5.4
states, so the injected error is seen once.

Special cases:

* An access to the word at distance 1 to 4 from the injecting write (section
  6.2) uses the forwarded reset value, which is clean, and writes it back
  clean. The injected error is then gone, and no event is made. Only a slot at
  distance 5 or more sees it.
* SU data bits [119:117] are reserved. In an SU table the corrected data's
  bits [119:117] are zero, so a FLIP of 0xFD, 0xFE or 0x7F gives a corrected
  event and the data d unchanged. Lane tables use all 120 data bits.
* The poison match of section 5.2 comes first and uses the word as read. A
  stored word within one bit of the poison word is a poison hit, whatever FLIP
  is. A lane whose reset value holds the poison word's data bits stores the
  poison word with FLIP = 0x03, and a word one bit from it with FLIP = 0x01,
  0x02, 0x07, 0x0B, 0x13, 0x23, 0x43 or 0x83. Those nine values give a poison
  hit, and the other values the outcome of the table above. A lane reset value
  one data bit from the poison word's data has one such FLIP value, the
  pattern of that bit XOR 0x03. An SU word is never within two bits of the
  poison word, whatever FLIP is.
* A range reset with ENABLE set injects only its first write of the table, at
  index FIRST. The other indices are written clean.
* A write of ERR_INJECT while a sequence runs takes effect between two of its
  writes. Writes before it use the old value, and the first write of the table
  after it, if ENABLE is set, is injected. A write of ERR_INJECT in the same
  slot as an injecting write sets the new value, and that slot used the old
  one. Software learns the outcome by reading ERR_INJECT after ERST_CTRL.busy
  reads 0: ENABLE still 1 means that no word was injected, unless the write
  itself set ENABLE in the cycle of an injecting write, which arms the
  register again.
* A core reset while ENABLE is 1 clears the register, and the next reset
  writes are clean. An injecting write that the core reset cuts (section 9.2)
  is not written at all.
* An APB reset alone while ENABLE is 1 leaves the register as it is. A write
  of ERR_INJECT that the APB reset abandons is done whole or not at all
  (section 9.3).

The software sequence for one error in table t at index x is:

1. Write ERR_INJECT of table t with ENABLE = 1 and the chosen FLIP.
2. Write ERST_RANGE with FIRST = LAST = x, and RSTVAL of table t if needed.
3. Write ERST_CTRL with bit t of the mask and the start bit, and wait until
   ERST_CTRL.busy reads 0. ERR_INJECT.ENABLE then reads 0.
4. Access the word by an update or an entry read. Every APB access lasts about
   50 core cycles, so any access that software starts after step 3 is at
   distance 5 or more.

8. Registers
============

8.1 Access
----------

The APB3 slave on ``pclk`` holds only a bridge. Every register lives in the
core domain and is reached through a handshake across the clock domains. An
access lasts 5 or 6 pclk cycles at the rated clocks, about 50 core cycles.
``apb_pready`` stays low until the core acknowledges. An access to an address
that maps to no register returns zero with ``apb_pslverr`` high. An access that
the bridge takes while the core is in reset ends with ``apb_pslverr`` high
(section 9.3).

8.2 Register map
----------------

The registers are listed below by byte address. Unless stated otherwise, a
register reads as written, and a core reset sets it to its reset value. A
register write takes effect in one core cycle between the APB setup phase and
``apb_pready``. Slots, events and clears in that window see the old or the new
value, so their order is free.

.. table:: Register map

   ===============  ==========================  ====  ==============================================
   Address          Register                    Kind  Fields
   ===============  ==========================  ====  ==============================================
   0x000            ID                          RO    0x4654_0001
   0x004            ACTION                      RW    [2t+1:2t] default action of table t; reset 2 each
   0x00C            PARAMS                      RO    [1:0] LANES
   0x010            ERST_RANGE                  RW    [8:0] FIRST, [24:16] LAST; reset 0
   0x014            ERST_CTRL                   RW    [6:0] table mask; [31] write 1 to start, reads busy
   0x018            ERD_CTRL                    RW    [8:0] index, [18:16] table; [31] write 1 to start,
                                                      reads busy; [30] done (RO)
   0x020 to 0x02C   ERD_DATA0 to 3              RO    data bits [31:0], [63:32], [95:64], [119:96]
   0x030            ERD_STATUS                  RO    [1:0] kind of the last entry read
   0x040            LOG_STATUS                  RO    [3:0] entries held, [8] overflow, [9] first held
   0x044            LOG_DATA                    RO    head entry (section 10.3); a read pops it
   0x048            LOG_LOST                    RW    lost events; any write clears it and overflow
   0x04C            LOG_FIRST                   RW    first event since cleared; any write clears it
   0x050            REPORT_DROPPED              RW    events not reported; any write clears it
   0x060            TIME_LO                     RW    count [31:0]; a write loads the count (section 4.3)
   0x064            TIME_HI                     RW    a write stages count [60:32] for every later
                                                      TIME_LO write; a read returns the bits kept by
                                                      the last TIME_LO read
   0x100 + 0x20t    ERR_CORRECTED of table t    RW    count of kind 1 events; any write clears it
   0x104 + 0x20t    ERR_UNCORRECTABLE           RW    count of kind 2 events; any write clears it
   0x108 + 0x20t    ERR_POISON_HIT              RW    count of kind 3 events; any write clears it
   0x110 + 0x20t    ERR_INJECT of table t       RW    [7:0] FLIP, [31] ENABLE (section 7.3); reset 0;
                                                      release 1.2 products only
   0x200 + 0x10t    RSTVAL0 to 3 of table t     RW    reset value, words as ERD_DATA; reset 0
   0x400 + 0x100u   profiles of SU u            RW    + 0x10p: CIR; + 0x10p + 4: PIR; + 8: CBS;
                                                      + 0xC: PBS, of profile p; reset 0
   ===============  ==========================  ====  ==============================================

The error counters, LOG_LOST and REPORT_DROPPED saturate at 2^32 - 1. The
reserved bits [119:117] of an SU reset value read as zero and cannot be set.
Register bits that the table does not name, including the ACTION fields and
mask bits of tables that do not exist, read as zero. A write to a read-only
register is ignored and ends without ``apb_pslverr``. A running entry-reset
sequence or entry read keeps the values of FIRST, LAST, mask, index and table
that it started with. A TIME_LO read returns the count of
SU 0 and keeps its bits [60:32] for the next TIME_HI read. The log entry format
is given in section 10.3.

9. Clocks, resets and modes
===========================

9.1 Clocks and modes
--------------------

``clk`` runs the core at 1.0 GHz and ``pclk`` the APB bridge at 100 MHz. They
are asynchronous. The modes are given below.

.. table:: Modes

   ======  ==================================================  ===============
   Mode    Settings                                            Clocks
   ======  ==================================================  ===============
   func    scan_en = 0, test_mode = 0                          clk 1.0 GHz, pclk 100 MHz
   shift   scan_en = 1, test_mode = 1                          both 100 MHz
   ======  ==================================================  ===============

9.2 Core reset
--------------

``rst_n`` is synchronized in two stages and distributed through further
register stages to every part of the core, so that a core reset cuts every
table after the same slot. Both the assertion and the release are synchronous.
No flip-flop has an asynchronous clear.

Let edge a be a rising edge of ``clk`` that samples ``rst_n`` low. The core is
cleared from edge a + 4. A request sampled at edge u is accepted if ``rst_n``
was sampled high at edge u - 4. So the first request accepted after a reset is
the one sampled at edge a' + 4, a' being the first edge that samples ``rst_n``
high.

A core reset alone clears the pipelines and every core register and keeps the
macros' contents. For the first edge a that samples ``rst_n`` low:

* an accepted update sampled at edge u is written in every table it touches if
  u + 5 < a + 4, and in none of them otherwise;
* a result is returned only if u + 9 < a + 4;
* an entry-reset write or entry read is written likewise, and a sequence or
  entry read in progress is abandoned;
* a stored error whose write-back was cut stays in the table and is counted
  again by the next slot that decodes it;
* an event is reported only if its result is returned, and ``qm_report`` is
  zero from cycle a + 6 until the core leaves reset. After power-up it is not
  defined before cycle a + 6 of the first core reset.

``rst_n`` must be held low for at least three ``pclk`` cycles, so that the
bridge sees the core's reset.

While the core is in reset, requests are ignored and ``res_valid`` is low.

9.3 APB reset and the bridge
----------------------------

``presetn`` is synchronized in two stages in the ``pclk`` domain. Let edge p be
a rising edge of ``pclk`` that samples ``presetn`` low. The bridge is cleared
from edge p + 2, and from then until it leaves reset ``apb_pready`` is low and
no transfer is taken. Before the first such clear after power-up the bridge's
outputs are not defined. A transfer whose setup or access phase is present when
the bridge leaves reset is served. ``apb_prdata`` is zero except in the cycle
in which ``apb_pready`` is high.

An APB reset alone abandons the transfer in progress. The core performs either
the whole register write or none of it, and the core's registers keep their
values.

The bridge learns the core's reset state through a two-stage synchronizer.
After an APB reset and after a transfer that ended because the core entered
reset, the bridge takes no transfer for 7 ``pclk`` cycles, and a transfer that
starts in that time is taken when it ends. A transfer that the bridge takes
while the core is in reset, or that the core has not acknowledged when the core
enters reset, ends with ``apb_pslverr``. Such a write has been done once or not
at all. A transfer that the bridge takes 3 or more ``pclk`` cycles after the
core has left reset (edge a' + 4, section 9.2) is done. In the 3 cycles
between, either outcome may occur.

10. Errors
==========

10.1 Events and counts
----------------------

Every slot that decodes a word without a forwarding hit makes at most one event
in each table it touches: corrected, uncorrectable or poison hit. An update or
entry read that meets a forwarded poisoned word makes a poison hit, and the
entry read then leaves kind 3 in ERD_STATUS. Each event adds one to
its table's counter of that kind (section 8.2). Reset writes make no event.

10.2 East report
----------------

``qm_report`` carries at most one event a cycle. The event of a slot whose
request was at the port in cycle 0 is reported in cycle 11. Among the events
of one slot, the kind decides first (uncorrectable, then corrected, then
poison hit), and within a kind the tables take turns: the table after the one
last reported for that kind comes first. After a core reset each kind starts
at table 0. Every event of a slot that is not reported adds one to
REPORT_DROPPED. The report format is given below.

.. table:: qm_report format

   =======  ===========  ===================================================
   Bits     Field        Meaning
   =======  ===========  ===================================================
   [15]     valid        an event is reported
   [14:13]  kind         1 corrected, 2 uncorrectable, 3 poison hit
   [12:10]  table        table number
   [9:1]    index        entry index
   [0]      dropped      another event of this slot was not reported
   =======  ===========  ===================================================

When valid is low the other bits are zero.

10.3 Error log
--------------

The error log is a FIFO of 8 entries. It takes at most one event a cycle: the
event that ``qm_report`` carries, when its kind is corrected or uncorrectable.
Poison hits are counted but never logged, so a hot poisoned word cannot fill
the log. A corrected or uncorrectable event that the log does not take, because
another was reported or the log is full, adds one to LOG_LOST, and a full log
also sets the overflow flag. LOG_FIRST keeps the first event offered to the log
since it was last cleared, even when the log is full. A log entry reads as follows: [31] valid, [29:28]
kind, [26:24] table, [8:0] index, other bits zero. Reading LOG_DATA with the
log empty returns zero.
