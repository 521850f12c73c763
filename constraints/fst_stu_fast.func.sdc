# ----------------------------------------------------------------------------
# fst_stu_fast.func.sdc : statistics unit functional mode at 1.1 GHz
# ----------------------------------------------------------------------------
set clk_period 909

# Functional mode: scan enable low, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode low
set_case_analysis 0 [get_ports test_mode]

source constraints/fst_stu_fast.sdc
