# ----------------------------------------------------------------------------
# eco.tcl : functional ECO of a routed partition
# ----------------------------------------------------------------------------
source flow/open.tcl
source flow/eco_edit.tcl
source $::env(ECO_PATCH)

# New cells stay this far inside the core, clear of the 1 um band along the
# edges in which the top's routing abstract shows the partition's own shapes
set eco_edge_margin 2.0

# Setup is repaired to 25 ps on new and touched paths, as the top's routed
# repair is, since sign-off's extraction reads up to 17 ps either side of the
# flow's. Hold keeps the flow's margin.
set eco_setup_margin 25

read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set bottom_layer [lindex [split $route_signal_layers -] 0]
set top_layer    [lindex [split $route_signal_layers -] 1]

eco_open
report_stage_timing eco_before

# The tops were closed against the released scan_out timing, so a chain that
# takes new flops at its end must reach its port no later than it did
set released_arrival {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set path [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max]
    dict set released_arrival $chain [get_property $path arrival]
}

# New wires stay out of the band space that the top may route in, when the
# stage is given that space
set eco_band_free {}
if {[info exists ::env(ECO_BAND)] && $::env(ECO_BAND) ne ""} { source $::env(ECO_BAND) }
eco_band_block $eco_band_free

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits and the sweep
# ----------------------------------------------------------------------------
eco_apply_patch
eco_sweep
eco_place_added $eco_edge_margin

# ----------------------------------------------------------------------------
# Clock: a new flop joins the leaf net of its nearest flop on the ungated clock
# ----------------------------------------------------------------------------
# A net of the tree is ungated when buffers alone lead back to the clock port
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {![string match {BUF*} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set clock_sinks {}
set leaf_state {}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    if {[dict exists $added_lookup [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {![dict exists $leaf_state $key]} { dict set leaf_state $key [ungated_leaf $net] }
    if {[dict get $leaf_state $key]} { lappend clock_sinks [list $inst $net] }
}
if {[llength $new_flops] > 0 && [llength $clock_sinks] == 0} { error "no flop on the ungated clock" }

foreach inst $new_flops {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach sink $clock_sinks {
        lassign $sink other net
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    touch $best
    puts [format "ECO flop %s clocked by %s, %.1f um from its nearest sink" [$inst getName] [$best getName] \
              [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan: new flops enter at the scan_out end of the nearest chain
# ----------------------------------------------------------------------------
proc chain_end {chain} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "scan_out\[$chain\] has no driver" }
    set input [$buffer findITerm A]
    set net [$input getNet]

    # The last flop of the chain, through any hold buffers after it
    set hop $net
    set last ""
    for {set depth 0} {$depth < 20 && $last eq ""} {incr depth} {
        set driver ""
        foreach iterm [$hop getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match {SDF*} [[$driver getMaster] getName]]} {
            set last $driver
        } else {
            set hop [[$driver findITerm A] getNet]
        }
    }
    if {$last eq ""} { error "scan_out\[$chain\] has no flop ahead of it" }
    return [list $input $net $last]
}

# Flops from scan_in to scan_out, through the hold buffers on the hops
proc chain_length {chain} {
    lassign [chain_end $chain] input net
    set inst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    set count 0
    while {$inst ne ""} {
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master]} {
            incr count
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes [$inst getName] ($master)"
        }
        set inst ""
        if {[llength [$net getBTerms]] > 0} break
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$count > 5000} { error "chain $chain does not end" }
    }
    if {$inst ne "" || [llength [$net getBTerms]] == 0} { error "chain $chain does not start at a port" }
    return $count
}

set stitched_chains {}
foreach inst $new_flops {
    lassign [center $inst] x y
    set best -1
    set best_distance 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lassign [chain_end $chain] input net last
        lassign [center $last] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $chain
            set best_distance $distance
        }
    }
    lassign [chain_end $best] input net last
    dict set stitched_chains $best 1
    [$inst findITerm SI] connect $net
    $input disconnect
    $input connect [[$inst findITerm QN] getNet]
    touch $net

    # Scan enable from the flop that ended the chain
    set enable [[$last findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    puts [format "ECO flop %s at the end of chain %d, after %s" [$inst getName] $best [$last getName]]
}
# The port's output delay is set so that the released arrival meets the
# repair's margin exactly: the required time falls by what the delay adds
foreach chain [dict keys $stitched_chains] {
    set port [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 0 $port
    set path [find_timing_paths -to $port -path_delay max]
    set delay [expr {[get_property $path required] - [dict get $released_arrival $chain] - $eco_setup_margin}]
    set_output_delay {*}$outside -max $delay $port
    puts [format "ECO chain %d reaches scan_out by %.1f ps at most, as released" $chain [dict get $released_arrival $chain]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [chain_length $chain]
    puts "ECO chain $chain: $length flops"
    if {$length > $scan_max_length} { error "chain $chain holds $length flops" }
}

# ----------------------------------------------------------------------------
# Legal places, repair on the placement's estimate, and the route of every
# touched net
# ----------------------------------------------------------------------------
global_connect
eco_legalize
estimate_parasitics -placement
eco_repair $eco_setup_margin $route_hold_margin
eco_legalize

eco_unroute [dict keys $touched_nets]
global_connect
global_route -end_incremental -congestion_report_file $work/eco_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $work/eco_route_drc.rpt -verbose 1
check_antennas

# ----------------------------------------------------------------------------
# Repair again on extracted wires, new and touched nets only, with the routed
# repair that the top's flow uses: it routes and extracts after each round
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing eco_routed
source $::env(TOP_HOOKS)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
hold_unchanged
finish_routed_timing $eco_setup_margin $route_hold_margin $platform/rcx_patterns.rules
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
eco_band_clear

# ----------------------------------------------------------------------------
# Fill, the final database, netlist and parasitics, and the record
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $work/final_drc.rpt
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $work/final.v
eco_record $work/eco_cells.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/final.spef
read_spef $work/final.spef
report_stage_timing final
