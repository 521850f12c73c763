# ----------------------------------------------------------------------------
# fst_su_fast.shift.sdc : stateful unit scan shift mode at 1.1 GHz
# ----------------------------------------------------------------------------
set clk_period 10000

# Scan shift: scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test mode high
set_case_analysis 1 [get_ports test_mode]

source constraints/fst_su_fast.sdc
