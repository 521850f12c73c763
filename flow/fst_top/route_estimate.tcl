# ----------------------------------------------------------------------------
# route_estimate.tcl : global route of the placed top, congestion and timing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/placed.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Congestion is kept to be reported, not repaired
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/route_congestion.rpt -guide_file $report_dir/route.guide -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/route_worst.rpt
report_tns > $report_dir/route_tns.rpt
report_worst_slack -max
report_tns
