.. ----------------------------------------------------------------------------
.. models.rst : protocol models of the table pipeline and handshake
.. ----------------------------------------------------------------------------

===================================================
Aitne-FST protocol models: pipeline and handshake
===================================================

1. Design
=========

Two Murphi models check the protocols that the engine depends on before their
RTL is written. The pipeline model follows one table's update pipeline cycle by
cycle. The handshake model follows the APB bridge, the register handshake and
both resets under every interleaving of ``pclk`` and ``clk``. Both are checked
by rumur, whose generated C is compiled with ``-O2 -mcx16``.

``make model`` runs both models with a limit of five minutes each and fails
unless both finish without an error. ``make model-neg`` runs deliberately broken
variants, each of which must fail on the property it breaks, so every property
is seen to fail once. ``make model-assumption-off`` is the handshake run without
the clock-ratio assumption of section 3.3 and is expected to fail. None of these
targets runs in CI. Variants are made by ``model/murphi/run.sh``, which rewrites
the model's constants and refuses a constant it cannot find.

.. table:: Files

   ==========================  ====================================================
   File                        Content
   ==========================  ====================================================
   model/murphi/pipeline.m     update pipeline of one table, two words
   model/murphi/handshake.m    APB bridge to core register handshake
   model/murphi/run.sh         builds and runs one variant, judges the verdict
   model/murphi/model.mk       ``model``, ``model-neg``, ``model-assumption-off``
   ==========================  ====================================================

Error injection (interface section 7.3) changes neither model, because an
injecting entry-reset write differs from a clean one only in the check bits it
stores, and ERR_INJECT is one more register behind the handshake. To the
pipeline model the word it leaves is a stored error like those of the bit-error
rule, and which outcome each FLIP gives, including the poison match of a lane,
is a property of the code that the reference model checks.

2. Update pipeline model
========================

2.1 Contents
------------

One rule firing is one ``clk`` edge. A slot is idle, an update, an entry-reset
write or an entry read, and goes to one of two words, the smallest table in
which slots collide. The stages are the ones of the specification (section 3):
the address captured with the macro read at the end of c - 3, the read data
register with the check and correction outcome, the operand register holding
the choice among k = 2 to 4 and the read together with the METER refill inputs,
the result register behind the k = 1 bypass, and the history registers H1 and
H2. The macro write port takes the result register's word at the end of c + 1.
A read on the edge of a write to the same word returns undefined data.

A stored word is an abstract value and an error state. The value is a version
number (modulo 2) and a profile bit. An update adds one to the version, an entry
read keeps it, and an entry-reset write sets the programmed reset value. The
error state is clean, single, double, poison or poison with one flipped bit.
Between two slot edges any number of bit errors can be injected into any word.
A core reset can take effect on any edge, and the write of the slot in the write
stage on that edge is either done or lost (both are explored). Idle fields are
undefined, so an idle register adds one state.

The second table (an STU lane) is modelled by its write timing only. It takes
the same slot sequence one cycle later, through an identical pipeline, so the
per-table properties below hold for it too. What differs is where a core reset
cuts each table, and that decides whether an entry reset stays atomic.

2.2 Properties
--------------

The checker keeps a reference copy of every word, updated in slot order at the
update stage. The properties are listed below.

.. table:: Pipeline properties

   ===  ==================================================  ============================
   No.  Property                                            Broken by variant
   ===  ==================================================  ============================
   P1   every update and entry read sees the last write     pipeline-oldest-first
        of its word in slot order
   P2   no read-during-write value reaches a result,        pipeline-window3
        a counter or the log
   P3   a stored bit error is counted once, and only by     pipeline-keep-check
        a slot that consumes it without a forwarding hit
   P4   poison is never cleared except by an entry-reset    pipeline-bypass-flag
        write
   P5   every slot returns one result, in slot order,       pipeline-reset-keeps-result
        unless a core reset cut its write
   P6   an entry reset is atomic across tables at its       pipeline-stu-reset
        index, also through a core reset
   P7   the METER refill uses the profile and stamp of      pipeline-refill-read,
        the word the update consumes                        pipeline-refill-reset
   P8   the stored word equals the reference copy, or the   (invariant, with P1)
        one before the slot in the write stage
   ===  ==================================================  ============================

Deadlock is not checked in this model, because a clock edge is enabled in every
state.

2.3 Size and run time
---------------------

The figures below are from the run of ``make model`` on the project machine
with 8 threads (run ``pipeline`` in ``build/model/pipeline.log``).

.. table:: Pipeline model run

   ========================  ==============
   Item                      Value
   ========================  ==============
   States                    11,379,745
   Rules fired               115,317,216
   State size                164 bits
   Run time                  121 s
   ========================  ==============

A run with three versions instead of two explored 23,932,422 states in 252 s
and found nothing more. Two versions are kept because every forwarding error
shows as a word one write behind in some trace, and a version number modulo 2
tells that apart. Three versions would come too close to the five-minute limit
on a loaded machine.

2.4 What it leaves out
----------------------

The model holds no operation other than "add one", so the ADD, METER and CAS
arithmetic is left to the reference model. It has two words and one table with
a full data path. Bit errors are abstract: a word takes at most two errors, and
a poison word at most one, between writes, because more lie outside what the
code guarantees. The top's result alignment, the default action, the error
log's capacity and the report arbitration are not modelled. The METER stamp is
checked only as its source (selected word, previous cycle or reset value).

3. Register handshake model
===========================

3.1 Contents
------------

The ``pclk`` and ``clk`` edges are interleaved rules. The bridge, the APB
master and the ``presetn`` synchronizer (two ``pclk`` edges) sit on ``pclk``,
and the core, its ready state and the ``rst_n`` synchronizer (two ``clk``
edges) on ``clk``. Each two-flop synchronizer is two explicit stages. On the
first edge after its input changes, the first stage may keep the old value
(metastability resolved late), and it takes the new one on the next edge, so a
level crosses in two or three destination edges. A bus that changed since the
receiving clock's last edge is unsafe to sample, and a sample of it counts as
torn. The master runs write and read transfers to three addresses, one of which
is unmapped and answers with an error. Either reset can be asserted in any
state and released at any later time. A rule "resets end" stops further resets,
and from then on every transfer must complete.

3.2 Properties
--------------

The properties are listed below. Each message is the one that the checker
prints.

.. table:: Handshake properties

   ===  ==================================================  ============================
   No.  Property                                            Broken by variant
   ===  ==================================================  ============================
   Q1   a transfer that completes without pslverr was       handshake-no-seen-low
        performed exactly once, and never again after
   Q2   a completed read returns data of its own address    handshake-rdata-reset
        from its own access
   Q3   a transfer that ends with pslverr, or is            handshake-no-seen-low
        abandoned by ``presetn``, was performed at most
        once
   Q4   the core never samples the holding registers        handshake-ratio0
        while they change
   Q5   the bridge never samples read data while it         handshake-ratio3,
        changes                                             handshake-short-reset,
                                                            handshake-load-ack-high
   Q6   once resets stop, every transfer completes and      handshake-no-abort
        both sides return to rest
   ===  ==================================================  ============================

3.3 Timing assumptions
----------------------

Two assumptions are modelled as constants. ``CLOCK_RATIO`` is the least number
of ``clk`` edges between two ``pclk`` edges. ``RESET_PCLK_EDGES`` is the least
number of ``pclk`` edges for which ``rst_n`` is held low. The table below gives
the outcome for each pair that was run.

.. table:: Handshake outcome against the assumptions

   ==========================  =========  =========  =========  =========
   ``RESET_PCLK_EDGES``        ratio 1    ratio 2    ratio 3    ratio 4
   ==========================  =========  =========  =========  =========
   0                           fails      fails      fails      fails
   2                           fails      fails      fails      fails
   3                           fails      fails      fails      passes
   4                           fails      fails      fails      passes
   ==========================  =========  =========  =========  =========

Ratios 6 and 8 pass with 3 and 4 reset edges as well. The assumption of the
specification (section 4.1), that ``clk`` is never slower than ``pclk``, is not
enough. After ``presetn`` drops ``req``, the core may take three ``clk`` edges
to see it fall (one of them lost to metastability) and one more to drop
``ack``, and the bridge's reload looks at an ``ack`` sample taken about one
``pclk`` period after the release. In the functional mode the ratio is 10, so
the design holds there. In the shift mode the ratio is 1, and no APB transfer or
reset may take place.

3.4 Size and run time
---------------------

The figures below are from the run of ``make model`` with 8 threads (run
``handshake`` in ``build/model/handshake.log``), with ``CLOCK_RATIO`` = 4 and
``RESET_PCLK_EDGES`` = 3.

.. table:: Handshake model run

   ========================  ==============
   Item                      Value
   ========================  ==============
   States                    619,716
   Rules fired               2,892,768
   State size                68 bits
   Run time                  9 s
   ========================  ==============

3.5 What it leaves out
----------------------

The register file is reduced to the address that each value belongs to, so
write data is checked only through the holding registers' identity and the torn
sample check. Register side effects (counter clears, sequencer starts) and the
register bus to the partitions are not modelled. APB wait states other than
those of the handshake, and back-to-back transfers without an idle cycle, are
not distinguished, because the bridge loads only from its idle state.

4. Findings
===========

4.1 Pipeline
------------

The pipeline model found one error in the plan and one gap in the reset rules.
Both are fixed in the model's default configuration, and the broken forms are
kept as the variants named.

METER refill from an uncorrectable read (variant ``pipeline-refill-read``). The
plan takes the refill profile from the word chosen in cycle c - 1 whenever the
k = 1 slot is an update of the same word. When none of k = 2 to 4 matches, that
word is the read. A second bit error that lands on the stored word between the
k = 1 slot's read and this slot's read makes this read uncorrectable, while the
data comes cleanly from the k = 1 bypass. The refill then uses a profile
decoded from an uncorrectable word. The fix, which section 3.3 of the
specification already gives, takes the profile of the k = 1 update's own input
word: the k = 2 candidate when this slot matches k = 2, and otherwise the k = 1
slot's choice of the previous cycle.

Entry reset cut by a core reset (variant ``pipeline-stu-reset``). The STU
processes each slot one cycle after the SUs. If a core reset takes effect in
every partition on the same edge, an entry-reset write that has reached the SU
write port on that edge is written in the SU tables and lost in the STU lanes,
and packets after the reset see the index reset in some tables only. Section 4
of the specification gives every core flip-flop the same reset cycle, which is
this broken case. The model passes when the STU takes the reset one edge later,
as it takes its requests, so that every table is cut after the same slot.

The model also showed that a stored error whose write-back a core reset cut
stays in the macro and is counted again by the next slot that reads it. The
counters are cleared by the same reset, so this is correct, and it is stated as
rule 9.

4.2 Handshake
-------------

The handshake model found that the specified design needs two timing rules and
confirmed four design choices.

Stale ``ack`` after ``presetn`` (``make model-assumption-off``). A read is
performed and acknowledged, then ``presetn`` is asserted and released between
two ``pclk`` edges. The core sees ``req`` fall late and drops ``ack`` only on
its fourth edge. The bridge's first ``ack`` sample after the release catches
``ack`` still high but resolves late, so at its reload the synchronized ``ack``
reads low. The bridge loads the next read and raises ``req``, and on the next
edge the old ``ack`` arrives and completes the new transfer with the old access's
data while the core is writing new read data. With at least four ``clk`` edges
per ``pclk`` edge this cannot happen.

Stale ready after a short core reset (variant ``handshake-short-reset``). A
core reset shorter than the ``pclk`` synchronizer delay ends before the bridge
sees ready fall. The bridge loads a transfer, the core (ready again and
having seen ``req`` low) performs it, and then the late low ready makes the bridge end
the transfer with pslverr and drop ``req`` without waiting for ``ack``. The
``ack`` of that transfer then completes the next transfer, which was never
performed. Holding ``rst_n`` low for at least three ``pclk`` periods removes
this at every clock ratio.

The broken variants confirm four choices of the specification: the holding
registers load only while the synchronized ``ack`` is low
(``handshake-load-ack-high``), the core acts only after it has seen ``req`` low
since its reset (``handshake-no-seen-low``, where a transfer is performed twice),
the bridge ends a waiting transfer when ready is low (``handshake-no-abort``,
where a core reset during a transfer deadlocks both sides), and the core's read
data register has no reset (``handshake-rdata-reset``, where a core reset just
after an access returns the reset value).

5. Rules for the specification
==============================

Each rule below is a decision that the models needed and that the specification
must state.

1. Every active slot (update, entry-reset write, entry read) writes its word
   back, and forwarding matches any active slot of the same table and index at
   k = 1 to 4, the youngest match first.
2. On any forwarding hit the read's check outcome is discarded: no event, no
   count, no log entry and no poison decision.
3. An entry-reset write is not checked, raises no event and writes the reset
   value with the poison flag cleared.
4. An entry read is handled as an update that changes nothing. It corrects and
   writes back a single-bit error, rewrites an uncorrectable word as the poison
   word, raises the same events as an update and returns the word with its
   status.
5. The METER refill of an update whose k = 1 slot is an entry-reset write of the
   same word takes profile and stamp from the reset value. When the k = 1 slot is
   an update of the same word, the stamp is now - 1 and the profile is that of
   the k = 1 slot's input word (the k = 2 candidate if k = 2 matches, else the
   k = 1 slot's own choice). The read is never used in that case. Behind an
   entry read the refill is as without it.
6. The poison flag travels with every forwarded word, the k = 1 bypass included.
7. The write of the slot in the write stage on the edge where a core reset takes
   effect is done in every table or lost in every table.
8. The STU takes the core reset one edge after the SUs, as it takes its
   requests, so a core reset cuts every table after the same slot.
9. A core reset returns no result for a slot whose write it cut, and clears the
   counters and log. A stored error whose write-back was cut is counted again by
   the next slot that consumes it.
10. The register handshake is specified for ``clk`` at least four times
    ``pclk``. No APB transfer and no reset may happen in the shift mode.
11. ``rst_n`` is held low for at least three ``pclk`` periods.
12. The synchronizers of ``req``, ``ack`` and ready have no reset.
13. The core's read data and error registers have no reset and change only when
    the core performs an access.

6. Directed test cases
======================

Each counterexample becomes a directed test of the top-level testbench. Slots
are listed in order, one per cycle, for one table and index W (a second index V
where named). "Idle" is a cycle without a request that touches W. "Error on W"
flips bits of W's stored codeword in the macro between two slots.

.. table:: Directed tests from the pipeline model

   ====  ===================================================  ==============================================
   Test  Slot sequence                                        Check
   ====  ===================================================  ==============================================
   T1    update W, idle, idle, idle, update W                 k = 4: the second update sees the first
                                                              update's result, no unknown value anywhere
   T2    update W, update W, idle, update W                   k = 2 and k = 3 both match: the third update
                                                              sees the second's result
   T3    one bit error on W, update W, update W               one corrected event, counted and logged once;
                                                              both results correct
   T4    two bit errors on W, update W, update W              first update uncorrectable and poisoned; the
                                                              second a poison hit through the k = 1 bypass
   T5    update W (METER), two bit errors on W on the next    the second update meters with W's own profile
         cycle, update W (METER) in the slot after the first  and stamp now - 1; no uncorrectable event; W
                                                              is clean afterwards
   T6    entry reset W, update W (METER)                      refill from the reset value's profile and stamp
   T7    entry reset W of an SU table and a lane, idle,       after the reset both tables hold the reset value
         idle, idle, core reset taking effect on the SU       at W, or neither does
         write edge of the entry reset
   T8    update W, idle, idle, idle, core reset taking        no result for the update; W keeps its old value
         effect on its write edge
   T9    one bit error on W, update W, core reset before      the corrected event is counted again after the
         its write edge, update W                             reset (counters were cleared)
   ====  ===================================================  ==============================================

The handshake tests need control of the phase between ``pclk`` and ``clk`` and
of each synchronizer's first stage, which the testbench gets by forcing the
synchronizer's first flop for one edge.

.. table:: Directed tests from the handshake model

   ====  ===================================================  ==============================================
   Test  Sequence                                             Check
   ====  ===================================================  ==============================================
   T10   APB read, core acknowledges; ``presetn`` pulse       at ratio 10 the next read returns its own
         between two ``pclk`` edges; the first ``ack``        address's data and is performed once
         sample after release resolved late; next APB read
         started at the first possible cycle
   T11   ``rst_n`` asserted for three ``pclk`` periods        no transfer completes on another transfer's
         during the setup phase of an APB read, then a        ``ack``; the first read ends with pslverr or
         second read right after                              returns its own address's data
   T12   ``rst_n`` pulse while a transfer waits for ``ack``   pslverr, then the next transfer completes
   T13   APB read to an unmapped address                      pslverr with the access performed once
   T14   core reset right after the core acknowledges a       the read returns its own address's data, or
         read, before the bridge samples it                   ends with pslverr
   ====  ===================================================  ==============================================
