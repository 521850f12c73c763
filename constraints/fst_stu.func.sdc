# ----------------------------------------------------------------------------
# fst_stu.func.sdc : statistics unit functional mode
# ----------------------------------------------------------------------------
set clk_period 1000

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fst_stu.sdc
