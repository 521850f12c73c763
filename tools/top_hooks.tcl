# ----------------------------------------------------------------------------
# top_hooks.tcl : place-and-route steps of the top that use laypnr's own commands
# ----------------------------------------------------------------------------

# Abstract of a routed partition that keeps its own shapes near its edges
proc write_edge_abstract {file margin} {
    write_abstract_lef -edge_detail $margin $file
}

# Markers left by detailed routing, then repair on extracted parasitics with
# rerouting of the nets that it changes
proc finish_routed_timing {setup_margin hold_margin rules} {
    finish_route
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
