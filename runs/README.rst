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

=====  =======  ==================  ========  =========  =====  ==========  =====  ================
Run    Level    Stage reached       WNS ps    TNS ps     Hold   Overflow    DRC    Area um2
=====  =======  ==================  ========  =========  =====  ==========  =====  ================
001    fst_su   global placement    n/a       n/a        n/a    0.099 (gp)  n/a    stage checks only
002    fst_su   detailed placement  -6.6      -12.1      n/a    0.099 (gp)  n/a    4,798 (46%)
003    fst_su   detailed placement  -43.1     -83.9      n/a    0.099 (gp)  n/a    4,820 (46%)
004    fst_su   detailed placement  +43.2     0.0        n/a    0.099 (gp)  n/a    5,259 (50%)
005    fst_stu  detailed placement  +55.5     0.0        n/a    0.099 (gp)  n/a    6,108 (42%)
=====  =======  ==================  ========  =========  =====  ==========  =====  ================

Overflow is the global placer's final density overflow (its target is 0.1).
