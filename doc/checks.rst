.. ----------------------------------------------------------------------------
.. checks.rst : project checks beside sign-off
.. ----------------------------------------------------------------------------

=================================
Project checks
=================================

The sign-off command judges each level on its own. The checks below cover
what it does not measure: shifting through the scan chains, the state of the
outputs after reset from an unknown start, the SLVT share of each level, the
IR drops of the levels added per rail, and timing of the whole hierarchy
flat. Each check is a script under ``scripts/`` that reads what the flow and
the sign-off runs have written, prints one line per item, then ``FAIL`` lines
for what failed and a last ``PASS`` or ``FAIL`` line. A missing or unreadable
input, a simulation that does not reach its end or a report that cannot be
parsed is a failure.

The make targets are given below. They are defined in ``checks.mk``.

=======================  ===================  ====================================  ============
Target                   Script               Reads                                 Limit
=======================  ===================  ====================================  ============
``check-scan``           ``scan_shift.py``    stitched netlist of each level        every chain
``check-reset``          ``reset_sim.py``     RTL of ``fst_top`` and below          listed
                                                                                    outputs
``check-reset-gates``    ``reset_sim.py``     netlists of every level               listed
                                                                                    outputs
``check-slvt``           ``slvt_share.py``    placed or routed DEF of each level    32% a level
``check-ir``             ``ir_sum.py``        sign-off report of each level         3% a rail
``flat-timing``          ``flat_timing.tcl``  final netlists and parasitics         0 ps slack
=======================  ===================  ====================================  ============

``make checks-all`` runs all six and ``make checks-selftest`` runs the cases
of section 6. The simulator is reached through ``SIM_COMMAND`` and the timer
through ``pnr_command``, both from ``tools/tools.mk``. The scan and SLVT
checks read the stage that ``CHECK_STAGE_FILE`` names (``placed`` by default,
``final`` once the levels are routed), the top's from ``CHECK_TOP_DIR``.

1. Scan shift
=============

The check reads the stitched netlist of a level, and for the top also those of
the partitions, and traces each chain from its ``scan_in`` bit. From every
net it follows buffers, inverters, assignments and the hierarchy to the next
``SI`` pin, or to the chain's own ``scan_out`` bit, and counts the flops and
the inversions on the way. Each ``SDFH`` flop inverts, since it has only
``QN``. A chain that stops, forks or ends on another bit fails, and so does a
chain whose flops are clocked from more than one port or from none. Every
scan flop of the level must lie on a chain.

The level is then simulated in four states with every register unknown,
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz in phase. Each
``scan_in`` bit takes its own pseudo-random pattern, 128 bits longer than the
longest chain. A chain of L flops passes when its ``scan_out`` is unknown
after every edge before edge L, and after edge L and every later edge equals
the bit shifted in L edges earlier, inverted if the chain holds an odd number
of inversions. A shorter chain shows a known value too early, and a cut one
shows a constant.

Cells are simulated from the kit's Verilog models without specify blocks.
Run-time copies under ``build/checks`` give the LVT and SLVT names, and each
register output 10 ps of delay: the clock reaches the flops through buffers
and gates in zero time, and without that delay a flop could take the value
that its neighbour launched on the same edge. The kit's clock gate model reads
in the simulator as it stands. Taps and other cells without a model or a
connection become empty modules, and the macro is simulated by the
testbench's model.

The routed netlists of runs 014, 016 and 017 gave the chains below.

=========  ======  ======  ===========  =====  ======
Level      Chains  Clock   Flops each   Flops  Result
=========  ======  ======  ===========  =====  ======
fst_su     4       clk     835 to 836   3,343  PASS
fst_stu    4       clk     496 to 497   1,986  PASS
fst_top    4       clk     613 to 615   2,458  PASS
fst_top    1       pclk    84           84     PASS
=========  ======  ======  ===========  =====  ======

At the top the 25 chains were shifted together, the partitions' through the
top's port buffers, 17,900 flops in all.

Not checked: capture with ``scan_en`` low, shift timing and hold (left to
sign-off's ``shift`` mode), and the delay of the ``scan_en`` tree.

2. Reset
========

The RTL of ``fst_top`` and every partition below it is simulated in four
states with the macro's testbench model and the kit's clock gate model. Every
register and every macro word starts unknown. ``rst_n`` and ``presetn`` are
held low for 100 ns (100 ``clk`` and 10 ``pclk`` edges) and released
together, and the run goes on for 640 ns with no request and no APB transfer.
``req_valid``, ``apb_psel``, ``apb_penable``, ``scan_en``, ``test_mode`` and
``scan_in`` are 0. The other request and APB inputs are unknown, because the
interface ignores them while ``req_valid`` and ``apb_psel`` are low.

The outputs below are sampled at every falling edge of their clock. A judged
output must be known and zero from ``clk`` edge 8 and ``pclk`` edge 4 of the
reset on, to the end of the run. The core's registers are cleared at edge 5
and the bridge's at ``pclk`` edge 3, so the window includes the end of each
reset as well as the idle cycles after it.

=====================  =====  ===========  =============================================
Output                 Clock  Judged       Reason
=====================  =====  ===========  =============================================
``res_valid``          clk    yes          frames every result
``res_action``         clk    yes          zero while ``res_valid`` is low
``res_su_status``      clk    yes          zero while ``res_valid`` is low
``res_lane_status``    clk    yes          zero while ``res_valid`` is low
``res_su_value``       clk    yes          data, but zero while ``res_valid`` is low
``qm_report``          clk    yes          valid bit, and the other bits zero while it
                                           is low
``apb_pready``         pclk   yes          ends transfers
``apb_pslverr``        pclk   yes          qualifies ``apb_pready``
``apb_prdata``         pclk   no           data, read only with ``apb_pready``
``scan_out``           clk    no           tied low in the RTL; shifted in section 1
=====================  =====  ===========  =============================================

Every judged output passed. ``res_valid`` is known from ``clk`` edge 5,
``res_su_value`` from edge 5 and ``apb_pready`` and ``apb_pslverr`` from
``pclk`` edge 3.

An ``if`` or ``case`` on an unknown condition takes its ``else`` branch in
RTL simulation, so an output can appear known in the RTL where the netlist
would carry the unknown further. ``check-reset-gates`` therefore runs the same
testbench on the netlists of the layout stage (the top's and the partitions',
with the cell models of section 1), where every gate passes an unknown on.
On the placed netlists every judged output was known and zero from ``clk``
edge 5 (``qm_report`` from edge 6, one register later in the STU) and from
``pclk`` edge 3, as in the interface document's reset timing.

The check leaves out a reset in the middle of traffic, one reset without the
other and the macros' contents.

3. SLVT share
=============

The check reads the ``COMPONENTS`` of each level's DEF (or the instances of a
netlist) and counts the cells whose master ends in ``_ASAP7_75t_SL`` among
the standard cells. A standard cell is a master of the kit's cell LEFs with
class ``CORE``. Taps, fillers and decaps (``WELLTAP`` and ``SPACER``) are left
out, and macros and partition blocks are no standard cells. The share must
not exceed 32% at any level, and a share above the repair target of 25% is
noted. The routed layouts of runs 014, 016 and 017 gave the shares below.

=========  =======  =======  =======  =======  ======  ======
Level      LVT      RVT      SLVT     Cells    SLVT    Result
=========  =======  =======  =======  =======  ======  ======
fst_su     9,038    8,631    4,017    21,686   18.5%   PASS
fst_stu    4,210    7,079    566      11,855   4.8%    PASS
fst_top    5,528    16,646   2,531    24,705   10.2%   PASS
=========  =======  =======  =======  =======  ======  ======

4. IR drop per rail
===================

The static drop limit of 3% per rail is shared as 2.0% in the top and 1.0% in
the partitions, and the sign-off run of each level holds it to its share. The
check reads ``report.json`` of the sign-off runs of ``fst_top``, ``fst_su``
and ``fst_stu`` (under ``build/signoff``) and takes the drop of each supply
net from the items ``drop/NET`` of the check ``ir``, as a share of the
supply. On each rail it adds the top's drop and the larger of the two
partitions', and the sum must not exceed 3%. A level over its own share is
named but not judged here.

A report fails when it is missing, comes from an early run, has no ``ir``
check or no drop for a rail that another level has, or when a layout or
netlist that its run read has changed since (by the SHA-256 that the report
records). The sign-off runs 014, 016 and 017 gave the sums below.

====  ========  ========  ========  ======  ======
Rail  fst_top   fst_su    fst_stu   Sum     Result
====  ========  ========  ========  ======  ======
VDD   0.372%    0.488%    0.313%    0.860%  PASS
VSS   0.376%    0.531%    0.317%    0.908%  PASS
====  ========  ========  ========  ======  ======

Not checked: the drop at the particular place where a partition sits in the
top (the sum takes the top's worst point and the partition's worst point
together, which bounds it), and dynamic drop.

5. Flat timing
==============

The whole hierarchy is timed flat, one mode at one corner in each session.
The script reads the SS or FF libraries of all three thresholds and the
macro's Liberty, the final netlist of each partition and of the top from its
sign-off run (``layout/final.v``), and links ``fst_top``. It reads the top's
parasitics, then each partition's at every instance of it
(``read_spef -path``), all from ``parasitics/SS.spef`` or ``FF.spef`` of the
same runs. It then reads the top's SDC of the mode with the clock tree taken
as built and every clock propagated.

Setup must have no negative slack at SS and hold none at SS or FF, in ``func``
and in ``shift``. Setup at FF is reported. The worst paths and the parasitic
annotation go to ``build/checks/flat``. Every input is checked before any is
read, and a missing one fails the mode and corner at once. On the layouts of
runs 014, 016 and 017 it gave the results below.

=====  ======  ============  ===========  ======
Mode   Corner  Setup WNS ps  Hold WNS ps  Result
=====  ======  ============  ===========  ======
func   SS      +28.2         +18.4        PASS
func   FF      +245.6        +8.8         PASS
shift  SS      +669.0        +18.4        PASS
shift  FF      +836.4        +8.8         PASS
=====  ======  ============  ===========  ======

Setup at FF is not judged. On the layout of run 015 the same script failed
on a request input (-174.0 ps at SS in ``func``), which sign-off failed too.

The partitions' own SDCs are not read: their port budgets describe the
boundary that flat timing replaces with real paths. Crosstalk and the
typical corner are not timed, and the annotation is reported without a
limit. With ``FLAT_SPEFS=none`` the script times the netlists without
parasitics, which gives estimates and still fails.

6. Self-tests
=============

Each check has been seen to fail on a bad input. The cases are files under
``tests/cases/checks/`` that give the script's arguments and the item it must
fail on, and the ``-selftest`` targets run them. The cases are listed below.

=========================  ======================================================  ==================
Case                       Bad input                                               Fails on
=========================  ======================================================  ==================
``scan_cut_chain``         a copy of the SU's netlist with the ``SI`` of the       ``scan:chain1``
                           middle flop of chain 1 tied low
``reset_no_valid_reset``   a copy of the RTL without the reset of the result       ``reset:res_valid``
                           valid pipeline
``slvt_over_limit``        a DEF with 3 SLVT cells among 8                         ``slvt:fst_su``
``slvt_missing_file``      a level whose DEF is not there                          ``slvt:fst_stu``
``ir_over_limit``          reports with 2.1% in the top and 1.0% in the SU on VDD  ``ir:VDD``
``ir_missing_level``       a partition's report without an ``ir`` check            ``ir:fst_stu``
flat timing                a folder of sign-off runs that does not exist           ``flat:func/SS``
=========================  ======================================================  ==================

The cut chain failed three ways: its trace stopped at the cut, its
``scan_out`` gave a pattern that differed from the one shifted in, and the
flops behind the cut were on no chain. Without the valid pipeline's reset,
``res_valid`` was unknown for 5 cycles after the release.

7. Equivalence of the ECO'd statistics units
============================================

For the products with error injection, sign-off's ``equiv`` leaves the next
state of each STU's ``read_data_q`` (the SECDED decode of both lanes)
undecided and finds nothing different; its ``signoff/pending`` row starts
with ``tool:`` (run 034). ``make inj-equiv-stu INJ_PRODUCT=PRODUCT`` stands
in for it: it proves the ECO'd STU's routed netlist, with its scan outputs
taken off and ``scan_en`` held at 0, equal to that product's new RTL with
the equivalence checker, guided by the synthesis stages of the new RTL
(``make equiv-netlist`` in the product's patched copy). Only an exit of 0
and the verdict EQUIVALENT pass; an undecided proof fails. It runs in
``checks-base-inj``, ``checks-east-inj`` and ``checks-fast-inj``.

Its self-test, ``make inj-equiv-selftest`` (in ``checks-base-inj``), holds
the released STU's routed netlist, which has no injection, to the new RTL
and passes only if the checker ends with NOT-EQUIVALENT (exit 1). In run
034 it did: 18 registers of the new RTL, as many as the STU's injection
registers, had no partner in the released netlist.
