# ----------------------------------------------------------------------------
# fst_top_fast.sdc : top level constraints at 1.1 GHz, in ps and fF
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

if {![info exists clk_period]} { set clk_period 909 }
if {![info exists pclk_period]} { set pclk_period 10000 }

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it is derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Core clock ports
set core [at_mean_arrival clk]

set requests [get_ports req_*]
set_input_delay {*}$core -max 450 $requests
set_input_delay {*}$core -min 0 $requests

set results [get_ports res_*]
set_output_delay {*}$core -max 500 $results
set_output_delay {*}$core -min 0 $results

set report [get_ports qm_report*]
set_output_delay {*}$core -max 550 $report
set_output_delay {*}$core -min 0 $report

# Scan bits 23 to 0 are core chains, bit 24 the APB clock's chain
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 450 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set test_outputs [get_ports $core_scan_out]
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# APB clock ports
set bus [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[24]}]
set_input_delay {*}$bus -max 4000 $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[24]}]
set_output_delay {*}$bus -max 4000 $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# Resets
# rst_n enters a two-stage synchronizer on clk, so it has one core period.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# rst_n is asynchronous, so the synchronizer's first stage has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn enters a two-stage synchronizer on pclk, so it has one APB period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# presetn is asynchronous, so the synchronizer's first stage has no hold check.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Only the handshake through two-flop synchronizers and the words held stable
# under it cross. One core period bounds each crossing, so that the core sees
# a request within the two cycles that the handshake allows.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a crossing into clk has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, ready state and read data into pclk, bounded like the
# requests so that the bridge sees the answer within its synchronizer cycles.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so a crossing into pclk has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
