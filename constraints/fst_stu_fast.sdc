# ----------------------------------------------------------------------------
# fst_stu_fast.sdc : statistics unit constraints at 1.1 GHz, in ps and fF
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

if {![info exists clk_period]} { set clk_period 909 }

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it is derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Boundary drive and load
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 3 [all_outputs]

# Partition ports, 545 ps outside and 364 ps inside
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 545 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set_output_delay {*}$outside -max 545 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
