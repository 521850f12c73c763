# ----------------------------------------------------------------------------
# detail.tcl : repair and detailed placement
# ----------------------------------------------------------------------------
source flow/open.tcl
open_stage global

estimate_parasitics -placement

# Port buffers, then slew, capacitance and fan-out
buffer_ports
repair_design

# Setup repair under ideal clocks
repair_timing -setup -setup_margin 0

# Legal places
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} > $work/placed_paths.rpt
foreach group $path_groups {
    lassign $group title from to
    set options [list -path_delay max -format end]
    if {$from ne ""} { lappend options -from [get_cells $from] }
    puts "$title"
    report_checks {*}$options -to [get_cells $to]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/placed_electrical.rpt

save_stage placed
write_verilog -remove_cells {TAPCELL*} $work/placed.v
