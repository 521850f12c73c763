.. ----------------------------------------------------------------------------
.. README.rst : table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file. The figures
below are at the SS corner with ideal clocks, scan flops in place, 5% OCV and
30 ps of setup uncertainty. Hold, overflow of the router and DRC come with the
clock tree and routing stages, so they are not given for placed runs. Area is
the placer's design area (cells and macros), with its share of the core.

=====  =======  ====================  ========  =========  =====  ==========  =====  ================
Run    Level    Stage reached         WNS ps    TNS ps     Hold   Overflow    DRC    Area um2
=====  =======  ====================  ========  =========  =====  ==========  =====  ================
001    fst_su   global placement      n/a       n/a        n/a    0.099 (gp)  n/a    stage checks only
002    fst_su   detailed placement    -6.6      -12.1      n/a    0.099 (gp)  n/a    4,798 (46%)
003    fst_su   detailed placement    -43.1     -83.9      n/a    0.099 (gp)  n/a    4,820 (46%)
004    fst_su   detailed placement    +43.2     0.0        n/a    0.099 (gp)  n/a    5,259 (50%)
005    fst_stu  detailed placement    +55.5     0.0        n/a    0.099 (gp)  n/a    6,108 (42%)
006    fst_su   clock tree            +22.1     0.0        +8.2   n/a         n/a    5,443 (52%)
006    fst_stu  clock tree            +30.7     0.0        +10.0  n/a         n/a    6,220 (42%)
007    fst_su   routed, filled        +25.7     0.0        +8.8   0 (gr)      0      5,502 (53%)
007    fst_stu  routed, filled        +34.9     0.0        +9.1   0 (gr)      0      6,237 (42%)
008    fst_su   sign-off, 26 pass     +37.1     0.0        +8.3   0 (gr)      0      5,502 (53%)
009    fst_stu  sign-off, 25 pass     +41.1     0.0        +9.4   0 (gr)      0      6,237 (42%)
011    fst_su   sign-off, 26 pass     +43.4     0.0        +8.6   0 (gr)      0      5,506 (53%)
011    fst_stu  routed, timed         +42.2     0.0        +9.9   0 (gr)      0      6,258 (43%)
010    fst_top  routed, filled        +8.1      0.0        +10.1  0 (gr)      12     59,516 (88%)
012    fst_su   sign-off, PASS        +43.4     0.0        +8.6   0 (gr)      0      5,506 (53%)
012    fst_stu  sign-off, PASS        +42.2     0.0        +9.9   0 (gr)      0      6,258 (43%)
013    fst_top  routed, fill failed   -111.4    -159.4     +5.9   0 (gr)      2      n/a
014    fst_su   sign-off, PASS        +35.5     0.0        +8.4   0 (gr)      0      5,551 (56%)
014    fst_stu  sign-off, PASS        +102.8    0.0        +9.9   0 (gr)      0      6,243 (52%)
014    fst_top  routed, fill failed   +58.6     0.0        -13.8  56 (gr)     3,112  n/a
014    fst_top  routed, fill failed   +13.9     0.0        +10.1  11 (gr)     62     n/a
014    fst_top  routed, filled        -63.1     -63.1      +4.5   7 (gr)      22     n/a
015    fst_top  sign-off, FAIL        -181.1    -181.1     +8.9   1 (gr)      3      54,608 (87%)
016    fst_stu  sign-off, PASS        +62.4     0.0        +8.8   0 (gr)      0      6,235 (51%)
016    fst_top  sign-off, stopped     -9.7      -9.7       n/a    6 (gr)      0      n/a
017    fst_top  sign-off, PASS        +21.2     0.0        +9.6   6 (gr)      0      54,709 (87%)
018    fst_top  timing sign-off       +108.6    0.0        +7.8   6 (gr)      0      54,496 (87%)
018    fst_top  global route          -253.0    -39,264    n/a    n/a         n/a    n/a
018    fst_top  routed, not closed    +126.5    0.0        -8.3   n/a         3,852  54,256 (86%)
019    fst_su   clean sign-off, PASS  +35.5     0.0        +8.4   0 (gr)      0      5,551 (56%)
019    fst_stu  clean sign-off, PASS  +62.4     0.0        +8.8   0 (gr)      0      6,235 (51%)
019    fst_top  clean sign-off, PASS  +108.6    0.0        +7.8   6 (gr)      0      54,496 (87%)
020    fst_stu  east sign-off, PASS   +62.8     0.0        +10.1  n/a         0      6,229 (56%)
020    fst_top  east, recorded        +68.1     0.0        +2.6   n/a         0      53,613 (87%)
021    fst_su   release, PASS         +35.5     0.0        +8.4   0 (gr)      0      5,551 (56%)
021    fst_stu  release, PASS         +62.4     0.0        +8.8   0 (gr)      0      6,235 (51%)
021    fst_top  release, PASS         +108.6    0.0        +7.8   6 (gr)      0      54,496 (87%)
021    fst_stu  east release, PASS    +62.8     0.0        +10.1  n/a         0      6,229 (56%)
021    fst_top  east release, PASS    +68.1     0.0        +2.6   n/a         0      53,613 (87%)
022    fst_top  DRC draws, PASS       n/a       n/a        n/a    n/a         0      n/a
022    fst_top  east DRC draws, PASS  n/a       n/a        n/a    n/a         0      n/a
023    fst_top  east sign-off, PASS   +68.2     0.0        +4.8   n/a         0      53,614 (87%)
024    fst_su   release 1.0, PASS     +35.5     0.0        +8.4   0 (gr)      0      5,551 (56%)
024    fst_stu  release 1.0, PASS     +62.4     0.0        +8.8   0 (gr)      0      6,235 (51%)
024    fst_top  release 1.0, PASS     +108.6    0.0        +7.8   6 (gr)      0      54,496 (87%)
024    fst_stu  east rel. 1.0, PASS   +62.8     0.0        +10.1  n/a         0      6,229 (56%)
024    fst_top  east rel. 1.0, PASS   +68.2     0.0        +4.8   n/a         0      53,614 (87%)
024    fst_top  east DRC draws, PASS  n/a       n/a        n/a    n/a         0      n/a
025    fst_su   1.1 GHz, sign-off     +36.7     0.0        +9.3   0 (gr)      0      5,748 (58%)
025    fst_stu  1.1 GHz, sign-off     +31.4     0.0        +9.5   0 (gr)      0      6,281 (52%)
025    fst_top  1.1 GHz, sign-off     +20.4     0.0        +8.7   8 (gr)      0      54,376 (87%)
026    fst_su   1.1 GHz, routed       +30.9     0.0        n/a    0 (gr)      0      5,564 (56%)
028    all      1.0 GHz rel., PASS    same      same       same   same        0      as run 024
029    fst_su   1.1 GHz, PASS         +38.8     0.0        +9.2   0 (gr)      0      5,564 (56%)
029    fst_stu  1.1 GHz, PASS         +31.4     0.0        +9.5   0 (gr)      0      6,281 (52%)
029    fst_top  1.1 GHz, DRC fail     +28.8     0.0        +8.9   4 (gr)      1      54,386 (87%)
030    fst_top  1.1 GHz ECO, DRC      +29.5     0.0        +10.1  n/a         0      n/a
031    all      release 1.1, PASS     same      same       same   same        0      as run 024
031    fst_su   1.1 GHz rel., PASS    +38.8     0.0        +9.2   0 (gr)      0      5,564 (56%)
031    fst_stu  1.1 GHz rel., PASS    +31.4     0.0        +9.5   0 (gr)      0      6,281 (52%)
031    fst_top  1.1 GHz rel., PASS    +28.8     0.0        +8.9   4 (gr)      0      54,386 (87%)
032    fst_top  1.1 GHz DRC draws     n/a       n/a        n/a    n/a         0      n/a
033    fst_su   ECO inj, PASS         +35.5     0.0        +8.0   n/a         0      n/a
033    fst_stu  ECO inj, equiv open   +62.2     0.0        +9.0   n/a         0      n/a
033    fst_top  ECO inj, M5 open      +107.5    0.0        +7.8   n/a         7      n/a
034    fst_su   ECO inj, PASS         +35.5     0.0        +8.0   n/a         0      n/a
034    fst_stu  ECO inj, equiv tool   +62.2     0.0        +9.0   n/a         0      n/a
034    fst_top  ECO inj, levels tool  +108.2    0.0        +7.8   n/a         0      n/a
035    all      LANES once, PASS      same      same       same   same        0      as run 034
=====  =======  ====================  ========  =========  =====  ==========  =====  ================

From run 006 on, clocks are propagated and hold is the worst at FF, and runs
008 to 012, 014 to 021, 023 to 025, 029, 031, 033 to 035 give sign-off's own figures on its extraction. Overflow
is the global placer's final density overflow (gp, its target is 0.1) or the
global router's overflow after repair (gr). DRC counts the router's markers, and sign-off's judged markers where it failed.
