.. ----------------------------------------------------------------------------
.. 001_stage_checks.rst : stage checks seen to fail on bad inputs
.. ----------------------------------------------------------------------------

==============================================
Run 001: stage checks on broken inputs
==============================================

The checks that CI runs after global placement (``make ci-flow``) were run on
the stateful unit's global placement as built, and then on four copies that
were broken on purpose. Each broken copy must fail on the check made for it.

1. Results
==========

The table below gives each input and what the checks printed.

==================================  ====  ==================================================
Input                               Exit  Report line
==================================  ====  ==================================================
as built                            0     checks passed on global: constraints, 8 macros,
                                          supplies
SDC with an exception on a port     1     FAIL constraint: [WARNING STA-0366] port
that does not exist                       'no_such_port' not found.
SDC without output delays           1     FAIL constraints leave gaps: There are 114 output
                                          ports missing set_output_delay.
bank 1 macro moved onto bank 0      1     FAIL macro u_table.g_bank[0].u_sram_low.u_macro:
                                          overlaps u_table.g_bank[1].u_sram_low.u_macro
grid straps over bank 0 removed     1     FAIL supply VDD: PSM-0069 (one part cut off, with
                                          the macro's supply pin)
==================================  ====  ==================================================

The moved macro also failed its keep-out test, because the placement blockage
stayed where the macro had been.

2. Diagnosis and notes
======================

Warnings of the timer while the constraints are read are taken as failures,
so an exception whose list is empty also fails (STA-0471). Before detailed
placement the cells are not on their rows, so the supply check runs in its
floorplan form, which checks the grid and the macros' pins but not each
cell's rails. The placed stage runs the full form.

The equivalence target was also run on a copy of the global placement's
netlist in which one AND2 was changed to an OR2. It ended NOT-EQUIVALENT with
exit 1 (run 004). After detailed placement the same checks pass on both
partitions, with the full supply check and the placement check added.
