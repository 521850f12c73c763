# ----------------------------------------------------------------------------
# global.tcl : global placement and scan stitching
# ----------------------------------------------------------------------------
source flow/open.tcl
open_stage scan

# First placement, on wire length alone, to give the chains their order
global_placement -density $place_density -skip_io

source flow/scan_stitch.tcl

# Placement again with the chains and under timing
global_placement -density $place_density -timing_driven -routability_driven -incremental
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global
write_verilog -remove_cells {TAPCELL*} $work/global.v
