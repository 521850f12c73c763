.. ----------------------------------------------------------------------------
.. 023_east_flat_hold.rst : east top's request inputs against the flat reference
.. ----------------------------------------------------------------------------

=====================================================
Run 023: east request inputs and the flat reference
=====================================================

Run 021 found the east revision's flat timing missing hold at FF by
22.9 ps (TNS -408.5 ps) on SU 1's request inputs, and by 10.5 ps on two
core scan inputs, while sign-off of the east top alone passed the same
paths by 2.6 ps. The base passes both ways.

1. Cause
========

Every port budget is set against the register nearest the mean clock
arrival. Timed flat, the mean is taken over every register of the block,
and at FF the reference register is clocked at 208 to 213 ps. The flow
takes it among the top's own registers, whose mean lies at 247.2 ps on the
routed east top (route_detail log), and sign-off of the top alone at
238.5 ps. The routed hold repair therefore padded the inputs against a
reference some 39 ps later than the flat one. In the east top the clock of
``g_request[1]`` passes four buffer levels after its gate (79.5 ps at FF),
so SU 1's request registers are clocked 84.6 ps after the flat reference
and their inputs fell short.

2. Fix
======

The east top's detailed route step adds a second minimum input delay on
``req_*`` and ``scan_in[23:0]``, 50 ps earlier than the budget, against the
flow's own reference, before the routed repair: the 39 ps between the two
references and about 10 ps by which the flow's extraction and sign-off's
differ at FF. The sign-off constraints are unchanged. The change is a hunk
of ``eco/east/fst_top.patch`` in ``route.tcl``, so only the three route
stages of the east top ran again.

A first try with 35 ps on the request inputs alone left -7.7 ps on a scan
input and -2.5 ps on one request input, by flat timing on the flow's own
extraction, and was not signed off.

3. Results
==========

The table gives the east top before (run 021) and after the fix, from
sign-off's own extraction unless noted.

==========================================  ==============  ==============
Figure                                      Run 021         After
==========================================  ==============  ==============
Flat hold, func, FF                         -22.9 ps        +2.2 ps
Flat hold TNS, func, FF                     -408.5 ps       0.0 ps
Flat setup, func, SS                        +29.6 ps        +29.5 ps
Hold slack, top alone, FF                   +2.6 ps         +4.8 ps
Setup slack, top alone, SS                  +68.1 ps        +68.2 ps
Port register skew                          39.5 ps         39.5 ps
Cells, placed                               22,695          22,707
Hold buffers, placed                        4,839           4,851
Router markers                              0               0
Sign-off verdict                            PASS            PASS
==========================================  ==============  ==============

The layout was built by ``make signoff-build NUM_THREADS=8`` on run 020's
build, with the scripts of the commit that adds this record. It was judged
by a whole sign-off run of ``fst_top_east`` with ``--record`` from 10:05 to
10:44 UTC, and then by ``make checks-east CHECK_STAGE_FILE=final``::

    SIGNOFF PASS fst_top_east: 31 passed; not applicable: antenna, faults, record
    flat func  FF hold  WNS       2.2 ps  TNS         0.0 ps  PASS
    flat shift FF hold  WNS       2.2 ps  TNS         0.0 ps  PASS
    PASS revision-match: 0 checks failed
    PASS floorplan: 0 checks failed

Every east check passes: scan shift, reset on the routed netlists, SLVT
share, IR sum, flat timing in both modes at SS and FF, the revision match
and the floorplan check with the STU at 55.9%. The east top's figures in
``runs/signoff.csv`` were written by this run. The east STU and the SUs
did not change.

4. Not checked
==============

- The release run has not been made again on this layout, so the east
  revision is signed off by the runs above, not by one clean-checkout
  ``make signoff``, and no release is marked.
- Flat hold at FF is met by 2.2 ps and the top's own by 4.8 ps, thinner
  than the base's 7.7 and 7.8 ps.
- Sign-off's DRC ran on this layout's default draw of 131 windows only.
  The further draws of run 022 judged the layout of run 021. Draws with
  seeds 2 and 3 on this layout were started at 11:01 UTC and stopped at
  11:20 with 14 and 12 of their 131 windows done, because they would have
  run for about another hour, so they count as not run.
