# ----------------------------------------------------------------------------
# route.tcl : global route, detailed route and fill
# ----------------------------------------------------------------------------
source flow/open.tcl
set step $::env(ROUTE_STEP)
set previous [dict get {global cts detail route_global fill route_detail} $step]

read_corner_libraries
read_db $work/$previous.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route, then repair on its parasitics
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    global_route -congestion_report_file $work/route_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing route_global_before

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $work/route_congestion_repair.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage_timing route_global
    save_stage route_global
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    detailed_route -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
        -top_routing_layer [lindex [split $route_signal_layers -] 1] \
        -output_drc $work/route_drc.rpt -verbose 1
    check_antennas
    save_stage route_detail
}

# ----------------------------------------------------------------------------
# Fill, final timing on extracted parasitics and the hand-off netlist
# ----------------------------------------------------------------------------
if {$step eq "fill"} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $work/final_drc.rpt

    # Extraction drops the router's patches, so the database is written first
    save_stage final
    write_verilog -remove_cells {TAPCELL* FILLER*} $work/final.v

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/final.spef
    read_spef $work/final.spef
    report_stage_timing final
}
