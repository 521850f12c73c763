# ----------------------------------------------------------------------------
# fst_stu.shift.sdc : statistics unit scan shift mode
# ----------------------------------------------------------------------------
set clk_period 10000

# Scan shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/fst_stu.sdc
