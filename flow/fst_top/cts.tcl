# ----------------------------------------------------------------------------
# cts.tcl : top-level clock tree and repair at both corners
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/placed.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
read_top_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_top_timing cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
