# ----------------------------------------------------------------------------
# fst_su.func.sdc : stateful unit functional mode
# ----------------------------------------------------------------------------
set clk_period 1000

# Functional mode: scan enable low, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode low
set_case_analysis 0 [get_ports test_mode]

source constraints/fst_su.sdc
