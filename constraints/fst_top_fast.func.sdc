# ----------------------------------------------------------------------------
# fst_top_fast.func.sdc : top level functional mode at 1.1 GHz
# ----------------------------------------------------------------------------
set clk_period 909
set pclk_period 10000

# Functional mode: scan enable low, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode low
set_case_analysis 0 [get_ports test_mode]

source constraints/fst_top_fast.sdc
