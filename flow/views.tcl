# ----------------------------------------------------------------------------
# views.tcl : hand-off timing view of one corner, and the abstract
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold misses at the top.
source flow/open.tcl
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_liberty $::env(MACRO_LIB)
read_db $work/final.odb

# The constraints without set_driving_cell, which would count the clock
# port's driver into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $work/final.spef

report_clock_latency
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_sdc $views/$level.sdc
}
