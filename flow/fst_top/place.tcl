# ----------------------------------------------------------------------------
# place.tcl : top-level placement with the partitions as blocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(TOP_DONT_USE)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($partition_halo * $dbu)}]
set die [$block getDieArea]

# The east column holds the report port buffers alone: the placer would
# spread other cells into it, whose wires then cross the STU.
set east_x [expr {[[[$block findInst u_stu] getBBox] xMax] + $halo}]
set region [odb::dbRegion_create $block east_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $east_x [$die yMin] [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region east_column]
foreach bterm [$block getBTerms] {
    if {![string match qm_report* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        $group addInst [$iterm getInst]
    }
}
puts "region east_column      [llength [$group getInsts]] cells"

# The horizontal channel carries the request buses to every partition, and
# its rows are held to a low density so that the top's other logic (register
# bank, result alignment) is placed in the strips and the vertical channel.
set channel_low  [[[$block findInst u_su2] getBBox] yMax]
set channel_high [[[$block findInst u_su0] getBBox] yMin]
set channel_west [[[$block findInst u_su0] getBBox] xMin]
set channel_east [[[$block findInst u_stu] getBBox] xMin]
set channel_blockage [create_blockage -region [list [expr {$channel_west / double($dbu)}] \
    [expr {$channel_low / double($dbu)}] [expr {$channel_east / double($dbu)}] \
    [expr {$channel_high / double($dbu)}]] -max_density $channel_density]

# Global placement, then the chains by location
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# The blockage guides global placement only: the channel's taps lie under it,
# which legal placement would refuse
odb::dbBlockage_destroy $channel_blockage

# Buffering and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Setup is repaired with no margin here: the buffers that a margin asks
# for land in the channels and crowd them, and the repair on global routes
# does better with the real detours.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/placed_setup.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 -format full_clock_expanded > $report_dir/placed_setup_clk.rpt
report_tns > $report_dir/placed_tns.rpt
report_wns > $report_dir/placed_wns.rpt
report_worst_slack -max > $report_dir/placed_worst.rpt
report_design_area > $report_dir/placed_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_drv.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area

global_connect
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
