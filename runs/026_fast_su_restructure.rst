.. ----------------------------------------------------------------------------
.. 026_fast_su_restructure.rst : the grade's SU update logic restructured
.. ----------------------------------------------------------------------------

=====================================================
Run 026: the grade's SU update logic restructured
=====================================================

Run 025 left the grade's SU at 31.2% SLVT and 58.1% of its outline, both from
the cells that synthesis and repair spend on the METER refill and the update
loop. This run takes the two changes of ``eco/fast/fst_su.patch``
(specification section 10.3) through the SU's flow with 4 threads, on commit
d786ea0 with the clock patch of run 025. The RTL outside ``fst_meter_product``
and ``fst_su_update`` is the released RTL.

1. Changes
==========

- Radix-4 METER product (commit dee7ed7). Nine rows in place of seventeen,
  so the carry-save tree is four levels deep in place of six. The sum and
  carry parts may exceed the product by 2^53, and the update removes the
  carry out of their 26-bit windows with the burst and the length.
- Carry-select ADD count (commit d786ea0). The 64-bit low add and an
  increment of the upper 53 bits, chosen by the low carry, in place of one
  117-bit add in the update loop.

Both were judged at placement. A third form, which took the phase from the
radix-4 digits, gave no gain for more cells and was dropped, as were a
carry-free fill compare in the loop and a sum of the parts outside it.

2. Placement, before and after
==============================

The figures below are at SS with ideal clocks after legal placement. "Before"
is the released RTL at 0.909 ns (run 025). Repair resizes cells for slack and
area together, so one stage's slack after repair moved by 20 to 45 ps
between runs of unchanged logic. The figures before repair and the cell and
SLVT counts show the change more plainly.

==================================  ==============  ==============  ==============
Figure                              Before          Radix 4         Both changes
==================================  ==============  ==============  ==============
SU 3, read and decode (ps)          +65.5           +65.1           +76.1
SU 4, forward select (ps)           +81.9           +98.1           +78.8
SU 4, METER refill (ps)             +28.7           +30.4           +37.1
SU 5, update loop (ps)              +40.3           +25.9           +37.9
SU 6, encode and write (ps)         +114.9          +105.8          +103.3
WNS before repair (ps)              -96.0           -46.6           -2.6
Ends failing before repair          154             114             2
Cells after synthesis               18,706          17,020          17,021
SLVT after synthesis                13.0%           12.8%           12.7%
Cells after placement               20,720          18,899          18,966
SLVT after placement                30.3%           28.8%           26.0%
==================================  ==============  ==============  ==============

With both changes the worst refill path no longer starts at the k = 1 reset
match but at the candidates' profile lookup, and the worst SU path of all is
the free-running cycle count ``u_cfg.count_q`` (+32.5 ps), outside the
stages.

3. Routed
=========

The SU was then taken through the tree and routing. The figures of run 025's
layout are beside them.

=============================  ==============  ==============
Figure                         Run 025         Run 026
=============================  ==============  ==============
SU 3, read and decode (ps)     +80.5           +56.3
SU 4, forward select (ps)      +72.9           +78.1
SU 4, METER refill (ps)        +31.3           +30.9
SU 5, update loop (ps)         +31.4           +37.6
SU 6, encode and write (ps)    +71.1           +87.4
Cells routed, without fill     23,178          21,578
SLVT share routed              31.2%           25.6%
Cell area (um2)                3,456.8         3,272.8
Utilization routed             58.1%           56.3%
=============================  ==============  ==============

The grade's SU now lies within the floorplan check's one point of its 56%
target, and 6.4 points under the SLVT limit. The write clock branch came out
13.7 ps behind the registers' mean arrival, where run 025's was 7.2 ps
ahead, and the write stage kept +87.4 ps.

4. Checks
=========

- The reference model's 55 tests pass.
- ``signoff run signoff/fst_su_fast.toml --only lock,design,bench,coverage,mutants``
  passed on the patched RTL: lines 100% (318 of 318), branches 100% (103 of
  103), mutants 30 of 30 and control 18 of 20. The two survivors are the
  read register's and the first history register's clock enables held at 1,
  the base's own two control survivors (``tb/README.rst``). Every mutant
  drawn inside the new product tree and update was caught.
- ``make fast-update-match`` drives the base's and the grade's METER and ADD
  paths with 20 million vectors, random and at the corners (elapsed times
  and credits at the 2^26 and 2^36 bounds, single-bit and all-ones rates,
  levels on the burst, full and poison both ways, counts that carry through
  2^64), and found no difference in result, value or flag. About 5.6% of the
  vectors are METER updates below a full bucket whose parts carried out of
  their windows, the case that the correction exists for. Its self-test
  drops that correction and sees the bench fail at vector 108. Four more
  seeds of 30 million vectors each passed outside the check.
- No formal proof of the two paths' equality was run. The netlists are
  proved equal to the grade's RTL by sign-off's ``equiv``.
- The top-level function checks of ``fst_top_fast`` on the patched RTL were
  not run in this run. The release run that follows covers them.

Bit 1 of the carry out never comes up below a full bucket, since a carry
of 2 needs a credit of 0 and no product under 1,024 gives one (each was
checked). No test can therefore see a fault on that bit alone. It costs a
few cells and was left in.
