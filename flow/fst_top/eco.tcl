# ----------------------------------------------------------------------------
# eco.tcl : functional ECO of the routed top level
# ----------------------------------------------------------------------------
# The partitions' timing views are those of their own ECO, and their pins
# are as released, so the top's wires to them stand. Top wires that meet an
# obstruction that a partition's ECO added to its abstract are routed again.
source [file join [file dirname [info script]] corners.tcl]
source flow/eco_edit.tcl
source $::env(ECO_PATCH)

read_db $::env(ECO_START)
read_top_constraints
set_dont_use $::env(TOP_DONT_USE)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set reports $build_dir/reports
file mkdir $reports

eco_open
report_top_timing eco_before
if {[llength $eco_registers] > 0} { error "the top's patch adds registers, which this stage does not clock or stitch" }

# Where a partition's ECO closed a gap of its abstract's edge band in which
# the top had routed, the top's wires there are routed again around it
set eco_abstract_added {}
if {[info exists ::env(ECO_ABSTRACT_ADDED)]} { source $::env(ECO_ABSTRACT_ADDED) }
eco_abstract_block $eco_abstract_added 0.1

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits, places, repair and the route of every touched net
# ----------------------------------------------------------------------------
eco_apply_patch
eco_sweep
eco_place_added $partition_halo
global_connect
eco_legalize
estimate_parasitics -placement
eco_repair $route_setup_margin $route_hold_margin
eco_legalize

eco_unroute [dict keys $touched_nets]
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas

# ----------------------------------------------------------------------------
# Repair again on extracted wires, new and touched nets only, with the
# routed repair of the top's own flow, which routes and extracts each round
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_top_timing eco_routed
source $::env(TOP_HOOKS)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
hold_unchanged
finish_routed_timing $route_setup_margin $route_hold_margin $platform_dir/rcx_patterns.rules
release_unchanged
set count 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr count
    lappend added_cells [$inst getName]
    dict set added_lookup [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
}
puts "ECO routed repair cells: $count"

# ----------------------------------------------------------------------------
# Fill, the final database, netlist and parasitics, and the record
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt
eco_abstract_clear

# Extraction drops the router's patches, so the database is written first
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
eco_record $build_dir/eco_cells.txt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_top_timing final
