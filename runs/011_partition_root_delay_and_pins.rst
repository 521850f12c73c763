.. ----------------------------------------------------------------------------
.. 011_partition_root_delay_and_pins.rst : shorter root delay, supply and report pins
.. ----------------------------------------------------------------------------

======================================================================
Run 011: shorter root delay, supply pins on M6 and ordered report pins
======================================================================

Runs 008 and 009 left three things to mend in the partitions themselves:
the insertion delay stood 14 to 22 ps over the plan's 200 ps, supply pins
also lay on layers other than M6, and the STU's ``qm_out`` pins were not in
bit order, which the top's ``qm_report`` pins must face.

1. Root delay
=============

The buffers ahead of the register tree's root were cut from two to one in
the SU and from four to three in the STU. The macro branch keeps its place
near the clock pin, so the macros' lead shrinks with the registers' delay.
The STU's figures below also include the new ``qm_out`` order of section 3,
which moved its placement and routes. Latency and slacks are sign-off's, the
lead is the flow's, all at SS but hold at FF.

==============================  ===========  ===========  ===========  ===========
Figure                          SU before    SU after     STU before   STU after
==============================  ===========  ===========  ===========  ===========
Buffers ahead of the root       2            1            4            3
Mean register latency (ps)      214          198          222          214
Macro lead, routed (ps)         46-58        26-41        46-61        33-49
Setup slack, SS (ps)            +37.1        +43.4        +41.1        +42.2
Hold slack, FF (ps)             +8.3         +8.6         +9.4         +9.9
Hold buffers, tree and routes   1,749        1,749        1,052        1,193
SLVT share, routed              15.5%        24.1%        0.9%         2.0%
==============================  ===========  ===========  ===========  ===========

The lead barely moves the hold buffers, most of which pad chain hops. The
SU's repair chose SLVT more freely this time, which stays inside the 25%
that repair may use.

2. Supply pins on M6
====================

The grid stage made pins of every strap and rail that reached the die edge:

::

    fst_su   VDD, VSS: 78 shapes on M6, 6 on M5 (the macro grid at the north row)
    fst_stu  VDD, VSS: 168 on M6, 96 on M1, 96 on M2, 6 on M5

The stage now keeps the M6 shapes alone as pins. In the SU the databases are
otherwise the same: the routed netlists are identical and the DEFs differ
only in their pins.

3. Report pins in order
=======================

``qm_out[0]`` to ``qm_out[15]`` are now placed one by one on the STU's east
edge, bit 0 at y = 137.0 um and bit 15 at 162.06 um, 1.67 um apart, instead
of by the pin placer in any order. The STU then routed with no marker.

4. Sign-off
===========

Both partitions were judged by whole runs with the shorter root delay, each
before the supply pins were cut to M6 and the STU's before ``qm_out`` was put
in order. Each passed 26 checks, and gatesim failed only on its own pending
row, since the testbench now passes its gate-level runs:

::

    FAIL  gatesim      24 of 25 items passed, 757 s
          fail pending/*: nothing fails under the pending row fst_stu:gatesim: remove the row
    SIGNOFF FAIL fst_stu (not signed off): 26 passed; failed: gatesim

The rows for gatesim were taken off the pending list, as were the floorplan
check's rows on the supply pin layers, which that check now passes. The
figures of these runs are recorded in ``runs/signoff.csv``. A whole run of the
final SU was started and stopped after 17 minutes, because a whole run of the
top was going at the same time. The final STU was judged by timing,
electrical and clock checks alone (setup +42.2 ps, hold +9.9 ps, port
register skew 6.5 ps, all passed), so the record check will ask for its new
figures at the next whole run.
