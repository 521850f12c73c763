# ----------------------------------------------------------------------------
# views.tcl : top-level timing view of one corner, and the abstract
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock to output.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set build_dir $::env(TOP_BUILD_DIR)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $build_dir/final.odb

# The constraints without set_driving_cell, which would count the clock
# port's driver into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

report_clock_latency
write_timing_model -library_name fst_top_$corner -cell_name fst_top $views/fst_top_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/fst_top.lef
    write_sdc $views/fst_top.sdc
}
