# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF and one-corner timing view
# ----------------------------------------------------------------------------
set block   $::env(ABSTRACT_BLOCK)
set corner  $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Libraries of this corner only
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The clock's driving cell would be counted into every arc of the view, so the
# constraints are read without any set_driving_cell line.
set sdc_in [open $::env(ABSTRACT_SDC)]
set sdc_out [open $out_dir/$block.abstract.sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# A partition past its clock tree is timed with propagated clocks
set ::clock_tree_built [expr {[info exists ::env(ABSTRACT_CTS)] && $::env(ABSTRACT_CTS)}]
read_sdc $out_dir/$block.abstract.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        set placed 1
        break
    }
}
if {$placed} {
    estimate_parasitics -placement
}

# Timing view
write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib

# Abstract, once per partition
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
}
